# Port registers' clock balance, after the tree is built. The tree builder
# balances a clock gate's branch against the free leaves only coarsely, so
# the registers on port paths spread by 15 to 25 ps at SS, and a boundary
# path between two partitions sees the spread of both. Each group of port
# registers, behind one clock gate or on one free leaf, is brought towards
# the tree's mean arrival at SS, which the port budgets count from. The
# group's own buffer (the one below the gate, or the leaf) changes size or
# Vt, in steps of a few ps. A group that this cannot bring in takes its
# clock from another net nearby, of its driver's level or the one above, and
# is sized again. A delay cell, at 17 ps or more, is too coarse for this.

set balance_scene func_ss
set tolerance $::env(PORT_BALANCE_TOLERANCE)
set routed [expr {[info exists routed_balance] && $routed_balance}]
set block [ord::get_db_block]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_arrival {inst pin} {
  return [clock_pin_arrival [get_pins -quiet "[escaped [$inst getName]]/$pin"] $::balance_scene]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# the clock gate above a register, or else its leaf buffer
proc group_head {register} {
  set leaf [clock_driver [$register findITerm CLK]]
  set inst $leaf
  for {set depth 0} {$depth < 4 && $inst ne "NULL"} {incr depth} {
    if {[is_gate $inst]} {
      return $inst
    }
    set inst [clock_driver [clock_input $inst]]
  }
  return $leaf
}

# the buffers that a group's size and Vt steps change: those that the gate
# drives, or the leaf itself
proc group_buffers {head} {
  if {![is_gate $head]} {
    return [list $head]
  }
  set buffers {}
  foreach iterm [[[$head findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc all_register_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [$inst findITerm CLK] ne "NULL"} {
      set total [expr {$total + [pin_arrival $inst CLK]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# a group's registers arrive within about 1 ps of each other, so eight of
# them stand for the group
proc group_arrival {registers} {
  set sample [lrange $registers 0 7]
  set total 0.0
  foreach register $sample {
    set total [expr {$total + [pin_arrival $register CLK]}]
  }
  return [expr {$total / [llength $sample]}]
}

proc port_spread {} {
  set arrivals {}
  dict for {head registers} $::groups {
    foreach register $registers {
      lappend arrivals [pin_arrival $register CLK]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# one size either side of a buffer's, at each Vt of the tree; on a routed
# layout the Vt alone, which keeps the footprint and the wires
set sizes {BUFx4 BUFx8 BUFx12f BUFx16f}
proc candidates {master} {
  regexp {^(BUF[^_]+)_ASAP7_75t_} $master -> size
  set index [lsearch $::sizes $size]
  set found {}
  set reach [expr {$::routed ? 0 : 1}]
  foreach step [lrange $::sizes [expr {max(0, $index - $reach)}] [expr {$index + $reach}]] {
    foreach vt {SL L} {
      lappend found ${step}_ASAP7_75t_$vt
    }
  }
  return $found
}

# the group's buffers take the size and Vt that land its registers nearest
# the mean; all of one group take the same
proc fit_buffers {buffers registers} {
  set original [[[lindex $buffers 0] getMaster] getName]
  set best ""
  set best_error 0
  foreach master [candidates $original] {
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    set error [expr {abs([group_arrival $registers] - $::target)}]
    if {$best eq "" || $error < $best_error - 0.05} {
      set best $master
      set best_error $error
    }
  }
  foreach buffer $buffers {
    $buffer swapMaster [[ord::get_db] findMaster $best]
  }
  return [list $original $best]
}

# clock buffers' depth below the root, and the nets of the free tree by
# level, for moving a head to another net
proc clock_depth {inst} {
  set depth 0
  while {$inst ne "NULL" && $depth < 16} {
    if {[is_gate $inst]} {
      return -1
    }
    set inst [clock_driver [clock_input $inst]]
    incr depth
  }
  return $depth
}

proc nearby_clock_nets {head driver} {
  if {$driver eq "NULL"} {
    return {}
  }
  set depth [clock_depth $driver]
  set upper [clock_driver [clock_input $driver]]
  lassign [centre_of $head] x y
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $driver || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[clock_depth $inst] != $depth} {
      continue
    }
    lassign [centre_of $inst] ix iy
    lappend found [list [expr {abs($ix - $x) + abs($iy - $y)}] [$output getNet]]
  }
  set nets [lmap entry [lrange [lsort -integer -index 0 $found] 0 5] { lindex $entry 1 }]
  if {$upper ne "NULL" && [llength [[[clock_input $driver] getNet] getBTerms]] == 0} {
    lappend nets [[clock_input $driver] getNet]
  }
  return $nets
}

# groups of port registers by their head
set groups [dict create]
foreach name [port_registers] {
  set register [$block findInst $name]
  set head [group_head $register]
  if {$head ne "NULL"} {
    dict lappend groups $head $register
  }
}

# The registers that take the ingress ports (PORT_BALANCE_EARLY_PORTS) aim
# PORT_BALANCE_EARLY ahead of the mean. The top drives those ports from its
# own pins, whose budgets count from the top's own registers, and with the
# capture registers at the tile's mean the top padded about 2,100 enqueue
# bits with hold buffers at FF. An earlier capture clock only adds setup
# slack on these inputs' 500 ps budget and takes none from their hold.
# A group is early only when every register of it takes those ports, so
# that no register that meets another partition moves.
set early [dict create]
if {[info exists ::env(PORT_BALANCE_EARLY_PORTS)]} {
  set ingress [input_registers [split $::env(PORT_BALANCE_EARLY_PORTS) ,]]
  dict for {head registers} $groups {
    set all 1
    foreach register $registers {
      if {[$register getName] ni $ingress} {
        set all 0
      }
    }
    if {$all} {
      dict set early $head 1
    }
  }
}
set mean [all_register_mean]
proc group_target {head} {
  if {[dict exists $::early $head]} {
    return [expr {$::mean - $::env(PORT_BALANCE_EARLY)}]
  }
  return $::mean
}
set before [dict create]
dict for {head registers} $groups {
  dict set before $head [group_arrival $registers]
}
set spread_before [port_spread]

set moved_up {}
set resized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {head registers} $groups {
    set target [group_target $head]
    set arrival [group_arrival $registers]
    set error [expr {$arrival - $target}]
    if {abs($error) <= $tolerance} {
      continue
    }
    set buffers [group_buffers $head]
    if {[llength $buffers]} {
      lassign [fit_buffers $buffers $registers] original best
      if {$best ne $original} {
        puts [format "port balance round %d: %s %+.1f ps, %s for %s" $round [$head getName] $error $best $original]
        incr changed
        incr resized
      }
    }
    set after [expr {[group_arrival $registers] - $target}]

    # still beyond the steps: the head tries its clock from a nearby net of
    # its driver's level, or from the net ahead of its driver, once, and
    # keeps the one that lands it nearest
    if {!$routed && abs($after) > $tolerance && $head ni $moved_up} {
      lappend moved_up $head
      set input [clock_input $head]
      set lower [$input getNet]
      set master [expr {[llength $buffers] ? [[[lindex $buffers 0] getMaster] getName] : ""}]
      set best_net $lower
      set best_error [expr {abs($after)}]
      foreach net [nearby_clock_nets $head [clock_driver $input]] {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        if {[llength $buffers]} {
          fit_buffers $buffers $registers
        }
        set error_here [expr {abs([group_arrival $registers] - $target)}]
        if {$error_here < $best_error - 0.5} {
          set best_net $net
          set best_error $error_here
        }
      }
      $input disconnect
      $input connect $best_net
      if {$master ne ""} {
        foreach buffer $buffers {
          $buffer swapMaster [[ord::get_db] findMaster $master]
        }
      }
      estimate_parasitics -placement
      if {[llength $buffers]} {
        fit_buffers $buffers $registers
      }
      if {$best_net ne $lower} {
        puts [format "port balance round %d: %s %+.1f ps, moved to %s, %+.1f ps" $round [$head getName] $after \
          [$best_net getName] [expr {[group_arrival $registers] - $target}]]
        incr changed
      }
    }
  }
  if {!$changed || $routed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# arrivals at SS before and after, each group against the tree's mean
set report [open $::env(REPORTS_DIR)/$balance_report w]
puts $report [format "tree mean arrival at SS %.1f ps, tolerance %s ps, %d groups (%d early), %d resized, %d moved up" \
  $mean $tolerance [dict size $groups] [dict size $early] $resized [llength $moved_up]]
puts $report [format "port registers at SS before: earliest %.1f mean %.1f latest %.1f ps" {*}$spread_before]
puts $report [format "port registers at SS after:  earliest %.1f mean %.1f latest %.1f ps" {*}[port_spread]]
puts $report [format "tree mean arrival at SS after %.1f ps" [all_register_mean]]
dict for {head registers} $groups {
  puts $report [format "%-60s %4d  target %6.1f  before %6.1f  after %6.1f" [$head getName] [llength $registers] \
    [group_target $head] [dict get $before $head] [group_arrival $registers]]
}
close $report
