source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 7_place
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# a clock buffer at a place in um, driving the given pins from a new net of
# the given name; the buffer takes the name with _buffer, since a netlist
# reader refuses a cell and a net of one name
proc trunk_buffer {name master input x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm Y] connect $net
  return $net
}

# partitions and the places they take the clock
set clock_net [[$block findBTerm clk] getNet]
set partitions {}
foreach master {sch_tile_w sch_tile_s sch_arb} {
  foreach inst [instances_of $master] {
    lappend partitions $inst
  }
}
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x [lindex [lsort -integer -unique [lmap point $corners { lindex $point 0 }]] 1]
set notch_y [lindex [lsort -integer -unique [lmap point $corners { lindex $point 1 }]] 1]
set tile_w_right 0
set tile_s_top 0
set tile_w_bottom [$die yMax]
set tile_s_left [$die xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    sch_tile_w {
      set tile_w_right [expr {max($tile_w_right, [$box xMax])}]
      set tile_w_bottom [expr {min($tile_w_bottom, [$box yMin])}]
    }
    sch_tile_s {
      set tile_s_top [expr {max($tile_s_top, [$box yMax])}]
      set tile_s_left [expr {min($tile_s_left, [$box xMin])}]
    }
  }
}
set west_strip [ord::dbu_to_microns [expr {($tile_w_right + $notch_x) / 2}]]
set south_strip [ord::dbu_to_microns [expr {($tile_s_top + $notch_y) / 2}]]

# trunk: a root at the foot of the west inner strip, above the gap to the
# arbiter, which has no rows; one branch per arm down its inner strip, a
# buffer beside each partition's clock pin, and a tap for the top's own tree
set top_loads {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_loads $iterm
  }
}
set root_x [expr {$west_strip}]
set root_y [expr {[ord::dbu_to_microns $tile_w_bottom] + 1.0}]
set root [trunk_buffer clk_root $::env(CTS_TRUNK_BUFFER) $clock_net $root_x $root_y {}]
set top_tap [trunk_buffer clk_top $::env(CTS_TRUNK_BUFFER) $root $root_x [expr {$root_y + 1.0}] $top_loads]
set west [trunk_buffer clk_west $::env(CTS_TRUNK_BUFFER) $root $root_x [expr {$root_y + 2.0}] {}]
set south [trunk_buffer clk_south $::env(CTS_TRUNK_BUFFER) $root \
  [expr {[ord::dbu_to_microns $tile_s_left] + 1.0}] $south_strip {}]

set branches {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  lassign [lmap value [centre [$pin getBBox]] { ord::dbu_to_microns $value }] x y
  switch [[$inst getMaster] getName] {
    sch_tile_w { set driver $west; set x $west_strip }
    sch_tile_s { set driver $south; set y $south_strip }
    sch_arb { set driver $root; set x $west_strip; set y [expr {$root_y + 3.0}] }
  }
  set name clk_[$inst getName]
  trunk_buffer $name $::env(CTS_BRANCH_BUFFER) $driver $x $y [list $pin]
  dict set branches [$inst getName] $name
}
detailed_placement
set trunk [lmap name [concat clk_root clk_top clk_west clk_south [dict values $branches]] { string cat $name _buffer }]
foreach name $trunk {
  [$block findInst $name] setPlacementStatus FIRM
}

# the count RAM's clock gates, which drive its clock pins
set memory_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_gates $inst
      }
    }
  }
}

# the top's own trees: the tap's flops and clock gates, the flops behind the
# two gates, and hclk in the north end strip
set tree_nets [list clk_top [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list [split $::env(CTS_BUFFERS) ,] {*}[hook clock_tree]

# the tree behind each gate is built apart and is not balanced against the
# tap's, so each gate leaves its leaf net for the root's net, ahead of the
# tap and its whole tree, and becomes a branch of the balance below. The
# count RAM's two gates stay there unbalanced: their clocks then reach the
# RAM a tap and a tree ahead of the flops that launch its inputs, which
# meets its 50 ps of input hold without hold buffers (Nuptse-SCH top:
# physical design, Count RAM clocks).
set tap [$block findNet clk_top]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $root
    if {[lsearch $memory_gates $inst] < 0} {
      lappend gates $inst
    }
  }
}
detailed_placement
estimate_parasitics -placement

# balance: each partition's registers see the clock at its pin plus its own
# insertion delay, which the tree builder does not read from the views; a
# branch that is early gets delay buffers in front of it until it lands
# within the tolerance of the branch that was latest at the start. The
# target stays fixed, since a pad that overshoots a moving target lets every
# branch creep up a buffer at a time.
# This balance reads placement estimates; the routed top is balanced again
# on extracted wires, in steps finer than a delay buffer.
read_constraints 1
# Each partition counts as its pin plus the insertion that its view stage
# writes (port_arrival in corners.tcl: the midpoint between its input and
# its output port registers), since the skew across a boundary lies between
# a launch register of one partition and a capture register of the other,
# in both directions. The views'
# shortest clock tree path, used before, left -63.4 ps of skew at SS from the
# arbiter's grant registers to tile 3's accept registers in flat timing, and
# the port registers' mean -63.1 ps: the arbiter's grant registers, behind a
# clock gate for each input, arrive about 25 ps after its mean.
set views [dict create]
foreach inst $partitions {
  set level [[$inst getMaster] getName]
  foreach corner {ss ff} {
    set libs [expr {$corner eq "ss" ? $::env(ADDITIONAL_LIBS) : $::env(FAST_ADDITIONAL_LIBS)}]
    set lib [lsearch -inline -glob $libs */${level}_${corner}.lib]
    dict set views $corner [$inst getName] [port_arrival $lib]
  }
}

# the top's own registers in groups: those behind each gate and the rest
set groups [dict create]
foreach gate $gates {
  dict set groups [$gate getName] [registers_below [[$gate findITerm GCLK] getNet]]
}
set gated [concat {*}[dict values $groups]]
set ungated {}
foreach inst [registers_below $tap] {
  lappend ungated $inst
}
dict set groups top $ungated

proc branch_latencies {corner} {
  set latencies [dict create]
  dict for {group registers} $::groups {
    dict set latencies $group [mean_arrival $registers func_$corner]
  }
  foreach inst $::partitions {
    set name [$inst getName]
    dict set latencies $name [expr {[clock_arrival $name/clk func_$corner] + [dict get $::views $corner $name]}]
  }
  return $latencies
}

proc branch_input {branch} {
  if {$branch eq "top"} {
    return clk_top_buffer/A
  } elseif {[dict exists $::branches $branch]} {
    return [dict get $::branches $branch]_buffer/A
  }
  return $branch/CLK
}

set tolerance $::env(CTS_BALANCE_TOLERANCE)
set pads 0
set target [tcl::mathfunc::max {*}[dict values [branch_latencies ss]]]
for {set round 0} {$round < 40} {incr round} {
  set latencies [branch_latencies ss]
  puts "balance round $round: [dict map {branch latency} $latencies { format %.1f $latency }]"
  set added 0
  dict for {branch latency} $latencies {
    if {$target - $latency <= $tolerance} {
      continue
    }
    set load [branch_input $branch]
    set inst [$block findInst [lindex [split $load /] 0]]
    lassign [lmap value [centre [$inst getBBox]] { ord::dbu_to_microns $value }] x y
    set name [string map {. _} [lindex [split $load /] 0]]
    set pad [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [list $load] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delayed]
    lappend trunk [get_full_name $pad]
    incr added
    incr pads
  }
  if {!$added} {
    break
  }
  if {$round == 39} {
    error "the clock branches do not come within $tolerance ps of each other"
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach name $trunk {
  set_dont_touch $name
}

set report [open $::env(REPORTS_DIR)/8_cts_balance.rpt w]
puts $report "branch latency (ps), mean register arrival or pin arrival plus view insertion; $pads delay buffers"
set slow [branch_latencies ss]
set fast [branch_latencies ff]
dict for {branch latency} $slow {
  puts $report [format "%-28s SS %7.1f  FF %7.1f" $branch $latency [dict get $fast $branch]]
}
set count_ram [lindex [instances_of fakeregfile_128x64] 0]
foreach pin {rclk wclk} {
  foreach corner {ss ff} {
    set latency [dict get [expr {$corner eq "ss" ? $slow : $fast}] top]
    set ahead [expr {$latency - [clock_arrival [$count_ram getName]/$pin func_$corner]}]
    puts $report [format "count RAM %-18s %s ahead of the top's registers by %.1f ps" $pin [string toupper $corner] $ahead]
  }
}
close $report

# the bus nets that join two partitions cross the gaps and channels, which
# have no rows: a hold buffer on one sits in an inner strip and drags its
# wire over a block, where only M7 is free. Hold between partitions is
# their clocks' balance and their own port budgets, so these nets keep
# their wire alone.
set bus_nets 0
foreach net [$block getNets] {
  set pins [$net getITerms]
  if {[llength $pins] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set blocks 1
  foreach iterm $pins {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks 0
      break
    }
  }
  if {$blocks} {
    $net setDoNotTouch 1
    incr bus_nets
  }
}
puts "bus nets between partitions under dont_touch: $bus_nets"

# setup repair against the constraints as read after the tree; hold follows
# in a session of the fast corner alone
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 8_cts
report_stage 8_cts
