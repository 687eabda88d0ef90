source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 10_route 1
extract_routed $::env(RESULTS_DIR)/11_eco_start.spef
set block [ord::get_db_block]

# Branch balance on the routed and extracted top, at SS alone. The balance at
# the tree stage reads placement estimates, and after routing one branch came
# out 16 ps early against the arbiter's where it had been estimated 4.7 ps
# late. Each branch here takes Vt steps of its own cells (the branch buffer
# and its delay buffers), a few ps each, which keep the footprints and the
# wires; a branch that these cannot bring in gains or loses a delay buffer,
# and its nets are routed again.

set partitions {}
foreach master {sch_tile_w sch_tile_s sch_arb} {
  set partitions [concat $partitions [instances_of $master]]
}
set midpoints [dict create]
foreach inst $partitions {
  set lib [lsearch -inline -glob $::env(ADDITIONAL_LIBS) */[[$inst getMaster] getName]_ss.lib]
  dict set midpoints [$inst getName] [port_arrival $lib]
}

# the top's registers behind each gate, and the rest, sampled, since a
# group's registers arrive within a few ps of each other
proc sample {registers} {
  set step [expr {max(1, [llength $registers] / 64)}]
  set taken {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend taken [lindex $registers $index]
  }
  return $taken
}
# the count RAM's gates clock no register and stay out of the balance
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      dict set groups [$inst getName] [sample $registers]
    }
  }
}
dict set groups top [sample [registers_below [$block findNet clk_top]]]

# the cell at the head of each branch: a partition's or the tap's branch
# buffer, or the gate
proc head_of {branch} {
  set block [ord::get_db_block]
  if {$branch eq "top"} {
    return [$block findInst clk_top_buffer]
  }
  set buffer [$block findInst clk_${branch}_buffer]
  if {$buffer ne "NULL"} {
    return $buffer
  }
  return [$block findInst $branch]
}

proc head_input {head} {
  foreach name {A CLK} {
    if {[$head findITerm $name] ne "NULL"} {
      return [$head findITerm $name]
    }
  }
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# the branch's own cells: its buffer and the delay buffers in front of it
proc branch_cells {branch} {
  set head [head_of $branch]
  set cells {}
  if {[string match BUF* [[$head getMaster] getName]]} {
    lappend cells $head
  }
  set driver [driver_of [head_input $head]]
  while {$driver ne "NULL" && [string match *_delay* [$driver getName]]} {
    lappend cells $driver
    set driver [driver_of [$driver findITerm A]]
  }
  return $cells
}

proc latency {branch} {
  if {[dict exists $::midpoints $branch]} {
    return [expr {[clock_arrival $branch/clk func_ss] + [dict get $::midpoints $branch]}]
  }
  return [mean_arrival [dict get $::groups $branch] func_ss]
}

proc latencies {} {
  set found [dict create]
  foreach inst $::partitions {
    dict set found [$inst getName] [latency [$inst getName]]
  }
  foreach group [dict keys $::groups] {
    dict set found $group [latency $group]
  }
  return $found
}

# the other Vt of a cell of the trunk
proc other_vt {master} {
  if {[string match *_SL $master]} {
    return [string range $master 0 end-2]L
  }
  return [string range $master 0 end-1]SL
}

# the trunk is under dont_touch since the tree stage; it is freed here and
# held again at the end
foreach inst [$block getInsts] {
  if {[string match clk_*_buffer [$inst getName]] || [string match *_delay* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The target is the latest of the branches' earliest latencies, with every
# cell of their own at SLVT: a branch with no delay buffer can come earlier
# by its buffer's Vt alone, and every other branch can be brought up to it.
proc fastest {branch} {
  set masters {}
  foreach cell [branch_cells $branch] {
    lappend masters $cell [[$cell getMaster] getName]
    if {![string match *_SL [[$cell getMaster] getName]]} {
      $cell swapMaster [[ord::get_db] findMaster [other_vt [[$cell getMaster] getName]]]
    }
  }
  set value [latency $branch]
  foreach {cell master} $masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  return $value
}

set tolerance $::env(ROUTED_BALANCE_TOLERANCE)
set start [latencies]
set target 0
dict for {branch value} $start {
  set target [expr {max($target, [fastest $branch])}]
}
puts "routed balance target [format %.1f $target] ps: [dict map {branch value} $start { format %.1f $value }]"

# Vt steps, each the one that brings its branch nearest the target, until
# none helps
proc vt_steps {branch} {
  set steps 0
  while {1} {
    set now [expr {abs([latency $branch] - $::target)}]
    if {$now <= $::tolerance} {
      break
    }
    set best ""
    set best_error $now
    foreach cell [branch_cells $branch] {
      set master [[$cell getMaster] getName]
      $cell swapMaster [[ord::get_db] findMaster [other_vt $master]]
      set error [expr {abs([latency $branch] - $::target)}]
      $cell swapMaster [[ord::get_db] findMaster $master]
      if {$error < $best_error - 0.1} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} {
      break
    }
    $best swapMaster [[ord::get_db] findMaster [other_vt [[$best getMaster] getName]]]
    incr steps
  }
  return $steps
}

# a delay buffer's own delay at each Vt, from one in the trunk
proc cell_delay {inst} {
  return [expr {[clock_arrival [$inst getName]/Y func_ss] - [clock_arrival [$inst getName]/A func_ss]}]
}
proc delay_steps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_delay* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set master [[$inst getMaster] getName]
      set steps [dict create $master [cell_delay $inst]]
      $inst swapMaster [[ord::get_db] findMaster [other_vt $master]]
      dict set steps [other_vt $master] [cell_delay $inst]
      $inst swapMaster [[ord::get_db] findMaster $master]
      return $steps
    }
  }
  return [dict create $::env(CTS_DELAY_BUFFER) $::env(ROUTED_BALANCE_STEP)]
}

set swaps 0
set added {}
set removed {}
for {set round 0} {$round < 2} {incr round} {
  set steps [delay_steps]
  set step [tcl::mathfunc::min {*}[dict values $steps]]
  puts "routed balance round $round: delay buffers [dict map {cell value} $steps { format %.1f $value }] ps"
  set changes 0
  dict for {branch value} $start {
    incr swaps [vt_steps $branch]
    set error [expr {[latency $branch] - $target}]
    if {abs($error) <= $tolerance} {
      continue
    }

    # a whole delay buffer more or less, where that lands nearer; its Vt
    # steps follow once routed
    set head [head_of $branch]
    set input [head_input $head]
    set cell ""
    dict for {master delay} $steps {
      if {abs($error + $delay) < abs($error) && ($cell eq "" || abs($error + $delay) < abs($error + [dict get $steps $cell]))} {
        set cell $master
      }
    }
    if {$error < 0 && $cell ne ""} {
      set box [$head getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set name [string map {. _} [$head getName]]_delay_routed_[llength $added]
      set pad [insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [$head getName]/[[$input getMTerm] getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      lappend added [get_full_name $pad]
      incr changes
      puts [format "routed balance round %d: %s %+.1f ps, %s added" $round $branch $error $cell]
    } elseif {$error > 0 && abs($error - $step) < abs($error)} {
      set pad [driver_of $input]
      if {$pad eq "NULL" || ![string match *_delay* [$pad getName]]} {
        continue
      }
      set upstream [[$pad findITerm A] getNet]
      set downstream [[$pad findITerm Y] getNet]
      foreach iterm [$downstream getITerms] {
        if {[$iterm getInst] ne $pad} {
          $iterm disconnect
          $iterm connect $upstream
        }
      }
      lappend removed [$pad getName]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $downstream
      if {[$upstream getWire] ne "NULL"} {
        odb::dbWire_destroy [$upstream getWire]
      }
      incr changes
      puts [format "routed balance round %d: %s %+.1f ps, a delay buffer of %.1f ps removed" $round $branch $error $step]
    }
  }
  if {!$changes} {
    break
  }

  # the new buffers go into place alone, and their nets are routed again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract_routed $::env(RESULTS_DIR)/11_eco_start.spef
}
dict for {branch value} $start {
  incr swaps [vt_steps $branch]
}
foreach inst [$block getInsts] {
  if {[string match clk_*_buffer [$inst getName]] || [string match *_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set finish [latencies]
set report [open $::env(REPORTS_DIR)/11_eco_balance.rpt w]
puts $report "branch latency (ps) on extracted wires, mean register arrival or pin arrival plus view insertion; target [format %.1f $target] ps, $swaps Vt steps, [llength $added] delay buffers added, [llength $removed] removed"
dict for {branch value} $start {
  puts $report [format "%-28s SS %7.1f" $branch [dict get $finish $branch]]
}
close $report
set record [open $::env(REPORTS_DIR)/11_eco_balance_start.rpt w]
dict for {branch value} $start {
  puts $record [format "%-28s SS %7.1f" $branch $value]
}
close $record

# the last setup repair on extracted wires, at SS alone
hook routed_setup
detailed_route -output_drc $::env(REPORTS_DIR)/11_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

save_stage 11_eco
extract_routed $::env(RESULTS_DIR)/11_eco.spef
report_stage 11_eco
