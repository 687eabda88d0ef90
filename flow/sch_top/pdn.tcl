source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's rows: rails on M1 and M2, joined straight up to M7, whose pairs
# stand close enough that every short row piece beside a block meets both
# nets; the first pair is centred on the west port strip, the narrowest piece
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_strip 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sch_tile_w"} {
    lassign [$inst getLocation] port_strip
    break
  }
}
set m7_pitch $::env(M7_STRAP_PITCH)
set m7_spacing [expr {$m7_pitch / 2 - $::env(M7_STRAP_WIDTH)}]
set row_piece [expr {double($port_strip) / $dbu - $::env(MACRO_HALO_X)}]
set m7_offset [expr {$row_piece / 2 - $m7_pitch / 4 - $::env(M7_STRAP_WIDTH) / 2}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -pitch $m7_pitch \
  -spacing $m7_spacing -offset $m7_offset

# M8 and M9 over the whole L, under the bumps
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $::env(UPPER_STRAP_WIDTH) -pitch $::env(UPPER_STRAP_PITCH) \
    -spacing [expr {$::env(UPPER_STRAP_PITCH) / 2 - $::env(UPPER_STRAP_WIDTH)}] -offset $::env(UPPER_STRAP_OFFSET)
}

# the cut pitches keep the via arrays inside the spacing rules of V6 to V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are their supply pins, met from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sch_tile_w sch_tile_s sch_arb} -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# count RAM: M5 straps over its M4 supply bars, M6 across them, up to M7
define_pdn_grid -name count_ram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid count_ram -layer M5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -spacing $::env(M5_STRAP_SPACING) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid count_ram -layer M6 -width $::env(M6_STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -spacing $::env(M6_STRAP_SPACING) -offset $::env(M6_STRAP_OFFSET)
add_pdn_connect -grid count_ram -layers {M4 M5}
add_pdn_connect -grid count_ram -layers {M5 M6}
add_pdn_connect -grid count_ram -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps in a checkerboard of VDD and VSS at the bump pitch, each centred
# between an M9 strap of either net, kept where the whole pad lies on the
# die; each feeds the grid at three points along every M9 strap of its net
# under the pad, written out as the sign-off's supply sources
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set upper_pitch $::env(UPPER_STRAP_PITCH)
set first [expr {$::env(UPPER_STRAP_OFFSET) + $upper_pitch / 4}]
set first [expr {$first + max(0, ceil(($pad / 2 - $first) / $upper_pitch)) * $upper_pitch}]
set first_row $::env(BUMP_FIRST_ROW)
set reach [expr {$pad * 3 / 8}]
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x [ord::dbu_to_microns [lindex [lsort -integer -unique [lmap point $corners { lindex $point 0 }]] 1]]
set notch_y [ord::dbu_to_microns [lindex [lsort -integer -unique [lmap point $corners { lindex $point 1 }]] 1]]
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$first + $column * $pitch + $pad / 2 <= [ord::dbu_to_microns [$die xMax]]} {incr column} {
  for {set row 0} {$first_row + $row * $pitch + $pad / 2 <= [ord::dbu_to_microns [$die yMax]]} {incr row} {
    set x [expr {$first + $column * $pitch}]
    set y [expr {$first_row + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {$x + $pad / 2 > $notch_x && $y + $pad / 2 > $notch_y} {
      continue
    }
    set points {}
    foreach strap [dict get $straps $net] {
      lassign [lmap value $strap { ord::dbu_to_microns $value }] x0 y0 x1 y1
      set middle [expr {($x0 + $x1) / 2}]
      if {abs($middle - $x) > $pad / 2 || $y0 > $y - $reach || $y1 < $y + $reach} {
        continue
      }
      foreach step {-1 0 1} {
        lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $step * $reach}]]
      }
    }
    if {[llength $points]} {
      dict set sources $net [concat [dict get $sources $net] $points]
      dict incr bumps $net
    }
  }
}
set report [open $::env(REPORTS_DIR)/3_pdn_bumps.toml w]
puts $report "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at $pitch um, $pad um pads"
foreach net {VDD VSS} {
  puts $report "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $report

save_stage 3_pdn
