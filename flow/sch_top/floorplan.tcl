source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/pins.tcl

read_technology
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc tie_driven {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the outer tile of an arm is the one whose feedthrough inputs are tied off
proc arm_tiles {master} {
  lassign [instances_of $master] first second
  if {[tie_driven [$second findITerm {ft_req_valid_in[0]}]]} {
    return [list $second $first]
  }
  return [list $first $second]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# placement grid of a block in dbu: its origin keeps the rows and the tracks
# of the layers that its signal pins use, so its pins meet the top's tracks
proc block_grid {master {skip {}}} {
  set grid_x [$::site getWidth]
  set grid_y [$::site getHeight]
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach name [dict keys $layers] {
    if {$name in $skip} {
      continue
    }
    set layer [$::tech findLayer $name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "VERTICAL"} {
      set grid_x [expr {$grid_x / [gcd $grid_x $pitch] * $pitch}]
    } else {
      set grid_y [expr {$grid_y / [gcd $grid_y $pitch] * $pitch}]
    }
  }
  return [list $grid_x $grid_y]
}

proc snap_down {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set row_height [$site getHeight]

# partitions: two tiles in each arm, outer first, and the arbiter
lassign [arm_tiles sch_tile_w] tile_0 tile_1
lassign [arm_tiles sch_tile_s] tile_3 tile_2
set arbiter [lindex [instances_of sch_arb] 0]
set count_ram [lindex [instances_of fakeregfile_128x64] 0]

set west_master [$tile_0 getMaster]
set south_master [$tile_3 getMaster]
set arbiter_master [$arbiter getMaster]
lassign [list [$west_master getWidth] [$west_master getHeight]] west_width west_height
lassign [list [$south_master getWidth] [$south_master getHeight]] south_width south_height
lassign [list [$arbiter_master getWidth] [$arbiter_master getHeight]] arbiter_width arbiter_height

# M6 tracks come round with the rows only every 8.64 um: the south tiles and
# the arbiter, which have M6 pins, share one phase of M6, and the top's M6
# tracks are laid at that phase
set m6_pitch [[$tech findLayer M6] getPitch]
lassign [block_grid $west_master] west_grid_x west_grid_y
lassign [block_grid $south_master M6] south_grid_x south_grid_y
lassign [block_grid $arbiter_master M6] arbiter_grid_x arbiter_grid_y
set m6_period [expr {$south_grid_y / [gcd $south_grid_y $m6_pitch] * $m6_pitch}]

# Each block's place comes from the settings and must match its abstract
# and stand on its grid, since a partition that changed size or a place off
# the grid would leave the block's pins off the top's tracks.
proc block_place {setting inst grid_x grid_y} {
  lassign [lmap value $::env($setting) { um $value }] x0 y0 x1 y1
  set master [$inst getMaster]
  if {$x1 - $x0 != [$master getWidth] || $y1 - $y0 != [$master getHeight]} {
    error [format "%s gives %s a place of %.3f x %.3f um, but its abstract %s is %.3f x %.3f um" \
      $setting [$inst getName] [expr {double($x1 - $x0) / $::dbu}] [expr {double($y1 - $y0) / $::dbu}] \
      [$master getName] [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
  }
  if {$x0 % $grid_x || $y0 % $grid_y} {
    error [format "%s puts %s off its grid of %.3f x %.3f um" $setting [$inst getName] \
      [expr {double($grid_x) / $::dbu}] [expr {double($grid_y) / $::dbu}]]
  }
  return [list $x0 $y0]
}

lassign [block_place TILE_0_PLACE $tile_0 $west_grid_x $west_grid_y] west_x tile_0_y
lassign [block_place TILE_1_PLACE $tile_1 $west_grid_x $west_grid_y] tile_1_x tile_1_y
lassign [block_place TILE_2_PLACE $tile_2 $south_grid_x $south_grid_y] tile_2_x south_y
lassign [block_place TILE_3_PLACE $tile_3 $south_grid_x $south_grid_y] tile_3_x tile_3_y
lassign [block_place ARBITER_PLACE $arbiter $arbiter_grid_x $arbiter_grid_y] arbiter_x arbiter_y
foreach {name y} [list TILE_3_PLACE $tile_3_y ARBITER_PLACE $arbiter_y] {
  if {($y - $south_y) % $m6_period} {
    error [format "%s is off the M6 phase of tile 2, whose period is %.3f um" $name [expr {double($m6_period) / $dbu}]]
  }
}

# the L: the bounding box side and the notch's inner corner, the one corner
# of the outline inside the box
set outline [lmap value $::env(DIE_AREA) { um $value }]
set side 0
foreach {x y} $outline {
  set side [expr {max($side, $x, $y)}]
}
foreach {x y} $outline {
  if {$x > 0 && $x < $side && $y > 0 && $y < $side} {
    lassign [list $x $y] notch_x notch_y
  }
}

initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin
odb::dbTrackGrid_destroy $m6_grid
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [expr {double($m6_origin + $south_y % $m6_pitch) / $dbu}] \
  -y_pitch [expr {double($m6_pitch) / $dbu}]

place_block $tile_0 $west_x $tile_0_y R0
place_block $tile_1 $tile_1_x $tile_1_y R0
place_block $tile_2 $tile_2_x $south_y R0
place_block $tile_3 $tile_3_x $tile_3_y R0
place_block $arbiter $arbiter_x $arbiter_y R0

# the gaps between the arbiter and tiles 1 and 2 carry the request bus as it
# turns toward the arbiter's edges, so they get no rows and no cells
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [list [$row getName] [$row getOrient] [$box xMin] [$box xMax] [$box yMin]] name orient left right y
    odb::dbRow_destroy $row
    if {$x0 - $left >= $step} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL [expr {($x0 - $left) / $step}] $step
    }
    set start [expr {int(ceil(double($x1) / $step)) * $step}]
    if {$right - $start >= $step} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($right - $start) / $step}] $step
    }
  }
}
# The port strips beside the gaps stay empty too: the repair's buffers on
# the carried buses crowded into their short rows beside the gap's mouth,
# and 150 router violations stood there in a trial route.
set arbiter_top [expr {$arbiter_y + $arbiter_height}]
set arbiter_right [expr {$arbiter_x + $arbiter_width}]
clear_rows 0 $arbiter_top $notch_x $tile_1_y
clear_rows $arbiter_right 0 $tile_2_x $notch_y

# count RAM in the middle of the band south-west of the arbiter, mirrored so
# that its pins face the logic toward the corner
set ram_master [$count_ram getMaster]
lassign [block_grid $ram_master] ram_grid_x ram_grid_y
set ram_x [snap_down [expr {($arbiter_x - [$ram_master getWidth]) / 2}] $ram_grid_x]
set ram_y [snap_down [expr {($arbiter_y - [$ram_master getHeight]) / 2}] $ram_grid_y]
place_block $count_ram $ram_x $ram_y MY

# no rows within the memories' halo of the count RAM, as in the partitions:
# with cells 0.2 um from its pin edge the router left 500 violations between
# its pins and the ends of its M4 supply bars
set ram_halo [um $::env(RAM_HALO)]
clear_rows [expr {$ram_x - $ram_halo}] [snap_down [expr {$ram_y - $ram_halo}] $row_height] \
  [expr {$ram_x + [$ram_master getWidth] + $ram_halo}] \
  [snap_up [expr {$ram_y + [$ram_master getHeight] + $ram_halo}] $row_height]

# ingress pins straight across the port strip from the tile pins they feed,
# on the same layer and track
proc partition_pin {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

foreach port [concat [ports_matching enq_*] [ports_matching deq_*]] {
  set iterm [partition_pin $port]
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {[[[$iterm getInst] getMaster] getName] eq "sch_tile_w"} {
    set location [list 0 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  } else {
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu} ] 0]
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# notch pins stand back from the edge, since the router takes the notch for
# an obstruction and a pin that touches it breaks the metal spacing
proc notch_pin {port layer x y} {
  set layer [$::tech findLayer $layer]
  set track [[ord::get_db_block] findTrackGrid $layer]
  set length [um $::env(NOTCH_PIN_LENGTH)]
  set back [expr {[um $::env(NOTCH_PIN_SETBACK)] + $length / 2}]
  set width [$layer getWidth]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set y [lindex [$track getGridY] [lsearch -bisect -integer [$track getGridY] $y]]
    set x [expr {$x - $back}]
    set size [list $length $width]
  } else {
    set x [lindex [$track getGridX] [lsearch -bisect -integer [$track getGridX] $x]]
    set y [expr {$y - $back}]
    set size [list $width $length]
  }
  place_pin -pin_name $port -layer [$layer getName] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -pin_size [lmap value $size { expr {double($value) / $::dbu} }]
}

# clock and reset at the inner corner, then the credits and crossbar selects
# of outputs 0 to 7 up the notch's west edge and of outputs 8 to 15 along its
# south edge
set pitch [um $::env(NOTCH_PIN_PITCH)]
notch_pin clk M4 $notch_x [expr {$notch_y + [um 1.0]}]
notch_pin rst_n M5 [expr {$notch_x + [um 1.0]}] $notch_y
set offset [um 2.0]
for {set output 0} {$output < 16} {incr output} {
  set ports [list "egr_credit\[$output\]"]
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend ports "xbar_sel\[[expr {5 * $output + $bit}]\]"
  }
  if {$output == 8} {
    set offset [um 2.0]
  }
  foreach port $ports {
    if {$output < 8} {
      notch_pin $port M4 $notch_x [expr {$notch_y + $offset}]
    } else {
      notch_pin $port M5 [expr {$notch_x + $offset}] $notch_y
    }
    incr offset $pitch
  }
}

# AHB-Lite on the north edge of the west arm, at the end strip's east end
# beside the inner strip, where the slave's crossing leaves for the corner
set bus_ports {}
foreach name {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp} {
  set bits [ports_matching "$name\\\[*"]
  if {[llength $bits] == 0} {
    set bits [list $name]
  }
  set bus_ports [concat $bus_ports $bits]
}
set half [expr {[llength $bus_ports] / 2}]
set bus_ports [concat [lrange $bus_ports 0 [expr {$half - 1}]] hclk hresetn [lrange $bus_ports $half end]]
set bus_pitch $::env(BUS_PIN_PITCH)
set bus_start [expr {double($notch_x) / $dbu - 2.0 - [llength $bus_ports] * $bus_pitch}]
edge_pins $bus_ports north M5 $bus_start $bus_pitch

# test pins on the outer west edge at the channel between tiles 0 and 1
set scan_ports [list scan_en test_mode]
for {set chain 0} {$chain < [llength [ports_matching scan_in*]]} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_pitch $::env(SCAN_PIN_PITCH)
set channel_middle [expr {double($tile_1_y + $west_height + $tile_0_y) / 2 / $dbu}]
edge_pins $scan_ports west M4 [expr {$channel_middle - [llength $scan_ports] * $scan_pitch / 2}] $scan_pitch

# taps, with the rows cut round the blocks
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# one tie cell for each tied input, next to it: tile 0's and tile 3's
# feedthrough inputs get theirs in the end strips
set tie_masters {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    dict set tie_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $tie_masters] {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      repair_tie_fanout -separation $::env(TIE_SEPARATION) $master/[$mterm getName]
    }
  }
}

# the ties of the outer tiles are packed into the rows beside their pins, in
# pin order, and fixed there under dont_touch: the placer
# keeps every cell outside the slave's group out of the north strip, and
# its legalizer, and later the repair's copies of the ties, had moved them
# into the inner strip, whose wires then crossed the tile's corner where
# only M7 is free
proc occupied_spans {row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  return $spans
}

# the first free site of a row from a wanted place, rightward or leftward
proc free_site {spans row want width direction} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {[$box xMin] + max(0, ($want - [$box xMin]) / $step) * $step}]
  if {$direction eq "left"} {
    set x [expr {min($x, [$box xMin] + ([$box xMax] - $width - [$box xMin]) / $step * $step)}]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        if {$direction eq "right"} {
          set x [expr {[$box xMin] + (($right - [$box xMin] + $step - 1) / $step) * $step}]
        } else {
          set x [expr {[$box xMin] + int(floor(double($left - $width - [$box xMin]) / $step)) * $step}]
        }
        set moved 1
      }
    }
  }
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return ""
  }
  return $x
}

# each tie goes to the rows beyond the edge that its pin lies on: the north
# and east end strips for the feedthrough inputs, the channel for the grant
# feedthrough inputs on the bus edge
proc pack_ties {tile} {
  set block [ord::get_db_block]
  set edge [$tile getBBox]
  set ties [dict create north {} south {} east {} west {}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [dict create north [expr {[$edge yMax] - $y}] south [expr {$y - [$edge yMin]}] \
          east [expr {[$edge xMax] - $x}] west [expr {$x - [$edge xMin]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        dict lappend ties $side [list $x $y [$other getInst]]
      }
    }
  }

  dict for {side group} $ties {
    if {![llength $group]} {
      continue
    }

    # rows beyond the edge, nearest first
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set beside_x [expr {[$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin]}]
      set beside_y [expr {[$box yMin] < [$edge yMax] && [$box yMax] > [$edge yMin]}]
      switch $side {
        north { set gap [expr {$beside_x && [$box yMin] >= [$edge yMax] ? [$box yMin] - [$edge yMax] : -1}] }
        south { set gap [expr {$beside_x && [$box yMax] <= [$edge yMin] ? [$edge yMin] - [$box yMax] : -1}] }
        east { set gap [expr {$beside_y && [$box xMin] >= [$edge xMax] ? 0 : -1}] }
        west { set gap [expr {$beside_y && [$box xMax] <= [$edge xMin] ? 0 : -1}] }
      }
      if {$gap >= 0} {
        lappend rows [list $gap $row]
      }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
    set spans [dict create]
    foreach row $rows {
      dict set spans $row [occupied_spans $row]
    }

    set across [expr {$side in {north south}}]
    foreach tie [lsort -integer -index [expr {$across ? 0 : 1}] $group] {
      lassign $tie pin_x pin_y inst
      set width [[$inst getMaster] getWidth]
      if {$across} {
        set candidates $rows
        set want [expr {$pin_x - $width / 2}]
        set direction right
      } else {
        set candidates [lsort -command [list apply {{y a b} {
          set da [expr {abs(([[$a getBBox] yMin] + [[$a getBBox] yMax]) / 2 - $y)}]
          set db [expr {abs(([[$b getBBox] yMin] + [[$b getBBox] yMax]) / 2 - $y)}]
          expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
        }} $pin_y] $rows]
        set want [expr {$side eq "east" ? [$edge xMax] : [$edge xMin] - $width}]
        set direction [expr {$side eq "east" ? "right" : "left"}]
      }
      set placed 0
      foreach row $candidates {
        set x [free_site [dict get $spans $row] $row $want $width $direction]
        if {$across && $x ne "" && $x > $want + 4 * $width && $row ne [lindex $candidates end]} {
          continue
        }
        if {$x ne ""} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          [[$inst findITerm [expr {[$inst findITerm L] ne "NULL" ? "L" : "H"}]] getNet] setDoNotTouch 1
          dict lappend spans $row [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "no room for [$inst getName] beside the $side edge of [$tile getName]"
      }
    }
  }
}
pack_ties $tile_0
pack_ties $tile_3

# a buffer on every switching port, between its pin and the block or logic
# behind it
buffer_ports

# derived sizes
set report [open $::env(REPORTS_DIR)/2_floorplan_area.rpt w]
proc report_size {report label value} {
  puts $report [format "%-34s %9.3f" $label [expr {double($value) / $::dbu}]]
}
report_size $report "bounding box side" $side
report_size $report "notch inner corner x" $notch_x
report_size $report "notch inner corner y" $notch_y
report_size $report "west arm width" $notch_x
report_size $report "south arm height" $notch_y
report_size $report "west port strip" $west_x
report_size $report "west inner strip" [expr {$notch_x - $west_x - $west_width}]
report_size $report "north end strip" [expr {$side - $tile_0_y - $west_height}]
report_size $report "west channel (tile 0 to tile 1)" [expr {$tile_0_y - $tile_1_y - $west_height}]
report_size $report "arbiter to tile 1" [expr {$tile_1_y - $arbiter_y - $arbiter_height}]
report_size $report "south port strip" $south_y
report_size $report "south inner strip" [expr {$notch_y - $south_y - $south_height}]
report_size $report "east end strip" [expr {$side - $tile_3_x - $south_width}]
report_size $report "south channel (tile 2 to tile 3)" [expr {$tile_3_x - $tile_2_x - $south_width}]
report_size $report "arbiter to tile 2" [expr {$tile_2_x - $arbiter_x - $arbiter_width}]
report_size $report "band west of the arbiter" $arbiter_x
report_size $report "band south of the arbiter" $arbiter_y
set die_area [expr {double($side) * $side - double($side - $notch_x) * ($side - $notch_y)}]
puts $report [format "%-34s %9.1f" "die area (um2)" [expr {$die_area / $dbu / $dbu}]]
foreach inst [list $tile_0 $tile_1 $tile_2 $tile_3 $arbiter $count_ram] {
  lassign [$inst getLocation] x y
  puts $report [format "%-10s %-20s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

save_stage 2_floorplan
