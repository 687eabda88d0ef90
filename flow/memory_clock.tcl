# Memory clocks scheduled early, sourced right after the tree is built.
# The memories ask 50 ps of input hold at every corner, and the tree builder
# hangs each memory's clock gate on the register tree beside the registers
# that launch its inputs, so most input paths would need hold buffers at FF.
# A branch of the memories' own takes their gates instead: one buffer
# (MEMORY_CLOCK_BUFFER) beside the root buffer, driven by the clock port,
# with the gates as its only loads. It skips the tree's levels below the
# root, and since it loads no net of the register tree, no register's clock
# moves. A memory whose inputs meet MEMORY_HOLD_MARGIN at FF stays on the
# tree, and so does one that the branch would not bring earlier. Setup into
# the memories and into the gates' enables has over 100 ps to spare at SS,
# which the report shows after the move (Nuptse-SCH partitions: floorplans,
# Memory clocks).

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc escaped_pin {inst pin} {
  return [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"]
}

proc register_mean {scene} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [$inst findITerm CLK] ne "NULL"} {
      set total [expr {$total + [clock_pin_arrival [escaped_pin $inst CLK] $scene]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# slacks of the paths that end at the given pins, one a pin
proc pin_slacks {pins kind scene} {
  with_output_to_variable text {
    report_checks -path_delay $kind -scenes $scene -to $pins -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "no timed path ends at [llength $pins] memory pins"
  }
  return $slacks
}

proc worst_hold {pins} {
  return [tcl::mathfunc::min {*}[pin_slacks $pins min func_ff]]
}

# memories, their clock pins, gates and other inputs
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      lappend inputs [escaped_pin $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set node [net_driver [$iterm getNet]]
    for {set depth 0} {$depth < 4 && $node ne "NULL" && ![string match ICG* [[$node getMaster] getName]]} {incr depth} {
      set node [net_driver [[$node findITerm A] getNet]]
    }
    if {$node eq "NULL" || ![string match ICG* [[$node getMaster] getName]]} {
      error "no clock gate above [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend memories [list $inst [[$iterm getMTerm] getName] $node $inputs]
  }
}

# the root buffer: up from any gate to the buffer that the port drives
set root [net_driver [[[lindex $memories 0 2] findITerm CLK] getNet]]
while {[net_driver [[$root findITerm A] getNet]] ne "NULL"} {
  set root [net_driver [[$root findITerm A] getNet]]
}
set port_net [[$root findITerm A] getNet]

set margin $::env(MEMORY_HOLD_MARGIN)
set mean_ff_before [register_mean func_ff]
set mean_ss_before [register_mean func_ss]

set branch [odb::dbNet_create $block memory_clock]
$branch setSigType CLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)] memory_clock_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $branch
set box [$root getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# each gate onto the branch where that helps its memory's hold
set report [open $::env(REPORTS_DIR)/$memory_clock_report w]
set moved 0
foreach entry $memories {
  lassign $entry memory pin gate inputs
  set clock [$gate findITerm CLK]
  set leaf [$clock getNet]
  set before [worst_hold $inputs]
  set after $before
  if {$before < $margin} {
    $clock disconnect
    $clock connect $branch
    estimate_parasitics -placement
    set after [worst_hold $inputs]
    if {$after < $before + 1.0} {
      $clock disconnect
      $clock connect $leaf
      estimate_parasitics -placement
      set after $before
    } else {
      incr moved
    }
  }
  puts $report [format "%-52s %-5s hold at FF %6.1f -> %6.1f ps, on %s" [$memory getName] $pin $before $after [[$clock getNet] getName]]
}
if {!$moved} {
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}
detailed_placement
estimate_parasitics -placement

# the memories against the register mean, and their worst paths
set mean_ff [register_mean func_ff]
set mean_ss [register_mean func_ss]
puts $report [format "\n%d of %d gates on the branch; register mean at FF %.1f ps (%.1f before), at SS %.1f ps (%.1f before)" \
  $moved [llength $memories] $mean_ff $mean_ff_before $mean_ss $mean_ss_before]
set inputs {}
set enables {}
foreach entry $memories {
  lassign $entry memory pin gate memory_inputs
  set inputs [concat $inputs $memory_inputs]
  lappend enables [escaped_pin $gate ENA]
  puts $report [format "%-52s %-5s ahead of the mean by %5.1f ps at FF, %5.1f ps at SS" [$memory getName] $pin \
    [expr {$mean_ff - [clock_pin_arrival [escaped_pin $memory $pin] func_ff]}] \
    [expr {$mean_ss - [clock_pin_arrival [escaped_pin $memory $pin] func_ss]}]]
}
foreach {label pins kind scene} [list "memory inputs, hold at FF" $inputs min func_ff \
    "memory inputs, setup at SS" $inputs max func_ss "gate enables, setup at SS" $enables max func_ss] {
  set slacks [pin_slacks $pins $kind $scene]
  puts $report [format "%s: worst slack %.1f ps over %d pins" $label [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
}
close $report
