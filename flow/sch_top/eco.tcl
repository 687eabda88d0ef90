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

# The delay cells that a branch may take (ROUTED_BALANCE_DELAY_CELLS), each
# with its delay in the trunk, read by swapping one delay buffer of the trunk
# to it. In run clean-7 the menu was the delay buffer at its two Vts (21.7
# and 27.6 ps): tile 3 came out of routing 29 ps early, took a buffer of
# 27.6 ps and stayed 6.6 ps early, since a second one overshot and its cells
# were at the slower Vt already. The hold cells of the menu give the steps
# between.
proc cell_delay {inst} {
  return [expr {[clock_arrival [$inst getName]/Y func_ss] - [clock_arrival [$inst getName]/A func_ss]}]
}
proc delay_steps {} {
  set cells [split $::env(ROUTED_BALANCE_DELAY_CELLS) ,]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_delay* [$inst getName]] && [[$inst getMaster] getName] in $cells} {
      set master [[$inst getMaster] getName]
      set steps [dict create]
      foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        dict set steps $cell [cell_delay $inst]
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      return $steps
    }
  }
  error "routed balance: no delay buffer of [join $cells {, }] in the trunk"
}

# the delay buffers of a branch, nearest its head first
proc branch_delays {branch} {
  return [lmap cell [branch_cells $branch] { expr {[string match *_delay* [$cell getName]] ? $cell : [continue]} }]
}

unset_dont_use [get_lib_cells [split $::env(ROUTED_BALANCE_DELAY_CELLS) ,]]
set swaps 0
set added {}
set removed {}
set resized {}
for {set round 0} {$round < $::env(ROUTED_BALANCE_ROUNDS)} {incr round} {
  set steps [delay_steps]
  puts "routed balance round $round: delay cells [dict map {cell value} $steps { format %.1f $value }] ps"
  set changes 0
  set touched {}
  dict for {branch value} $start {
    incr swaps [vt_steps $branch]
    set error [expr {[latency $branch] - $target}]
    if {abs($error) <= $tolerance} {
      continue
    }

    # of one delay cell more, one less, or one of the branch's delay cells
    # swapped for another of the menu, the change that lands nearest; its
    # Vt steps follow once routed
    set best [list none "" "" [expr {abs($error)}]]
    dict for {cell delay} $steps {
      set left [expr {abs($error + $delay)}]
      if {$error < 0 && $left < [lindex $best 3] - 0.5} {
        set best [list add $cell "" $left]
      }
    }
    foreach pad [branch_delays $branch] {
      if {![dict exists $steps [[$pad getMaster] getName]]} {
        continue
      }
      set own [dict get $steps [[$pad getMaster] getName]]
      set left [expr {abs($error - $own)}]
      if {$left < [lindex $best 3] - 0.5} {
        set best [list remove "" $pad $left]
      }
      # a swap is timed in place, with the cell's own load: the menu's
      # delays, read on another branch's cell, put one swap of skew-11 at
      # +6.6 ps where it moved tile 3 by +13 ps, and the next round swapped
      # it back
      set was [[$pad getMaster] getName]
      dict for {cell delay} $steps {
        if {$cell eq $was} {
          continue
        }
        $pad swapMaster [[ord::get_db] findMaster $cell]
        set left [expr {abs([latency $branch] - $target)}]
        $pad swapMaster [[ord::get_db] findMaster $was]
        if {$left < [lindex $best 3] - 0.5} {
          set best [list swap $cell $pad $left]
        }
      }
    }
    lassign $best action cell pad left
    set head [head_of $branch]
    set input [head_input $head]
    switch $action {
      add {
        set box [$head getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set name [string map {. _} [$head getName]]_delay_routed_[llength $added]
        set new [insert_buffer -buffer_cell $cell \
          -load_pins [get_pins [$head getName]/[[$input getMTerm] getName]] \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        lappend added [get_full_name $new]
        lappend touched [get_full_name $new]
        puts [format "routed balance round %d: %s %+.1f ps, %s added" $round $branch $error $cell]
      }
      swap {
        set was [[$pad getMaster] getName]
        $pad swapMaster [[ord::get_db] findMaster $cell]
        lappend resized [$pad getName]
        lappend touched [$pad getName]
        puts [format "routed balance round %d: %s %+.1f ps, %s swapped from %s to %s" $round $branch $error [$pad getName] $was $cell]
      }
      remove {
        set upstream [[$pad findITerm A] getNet]
        set downstream [[$pad findITerm Y] getNet]
        foreach iterm [$downstream getITerms] {
          if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $upstream
          }
        }
        lappend removed [$pad getName]
        puts [format "routed balance round %d: %s %+.1f ps, %s of %.1f ps removed" $round $branch $error [$pad getName] \
          [dict get $steps [[$pad getMaster] getName]]]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $downstream
        if {[$upstream getWire] ne "NULL"} {
          odb::dbWire_destroy [$upstream getWire]
        }
      }
      default {
        continue
      }
    }
    incr changes
  }
  if {!$changes} {
    break
  }

  # the new and swapped cells go into place alone, and their nets are
  # routed again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $touched} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $touched {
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
set_dont_use $::env(DONT_USE_CELLS)

set finish [latencies]
set report [open $::env(REPORTS_DIR)/11_eco_balance.rpt w]
puts $report "branch latency (ps) on extracted wires, mean register arrival or pin arrival plus view insertion; target [format %.1f $target] ps, $swaps Vt steps, [llength $added] delay cells added, [llength $resized] swapped, [llength $removed] removed"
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

# Hold at SS, which no later stage sees. The count RAM's read clock runs
# about 146 ps ahead of the top's registers at SS (Count RAM clocks in the
# top's physical design), and its read data reached them with -0.2 ps of
# hold there. The routed hold repair at SS padded those paths with four
# buffers or more each (350 for 49 endpoints at a margin of 3 ps, 328 for
# 14 at 1 ps), so a hold cell goes in front of each endpoint below
# ROUTE_SLOW_HOLD_MARGIN instead; the new cells alone are placed, and their
# nets are routed below.
extract_routed $::env(RESULTS_DIR)/11_eco_start.spef
set slow_hold {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ROUTE_SLOW_HOLD_MARGIN)] {
  lappend slow_hold [get_full_name [get_property $end endpoint]]
}
set slow_hold [lsort -unique $slow_hold]
unset_dont_use [get_lib_cells $::env(ROUTE_SLOW_HOLD_CELL)]
set padded {}
foreach name $slow_hold {
  set cell_name hold_slow_[llength $padded]
  set pad [insert_buffer -buffer_cell $::env(ROUTE_SLOW_HOLD_CELL) -load_pins [get_pins $name] \
    -buffer_name $cell_name -net_name ${cell_name}_net]
  lappend padded [get_full_name $pad]
}
set_dont_use $::env(DONT_USE_CELLS)
puts "hold at SS: [llength $padded] hold cells, in front of [join $slow_hold {, }]"
if {[llength $padded]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $padded} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $padded {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/11_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

save_stage 11_eco
extract_routed $::env(RESULTS_DIR)/11_eco.spef
report_stage 11_eco
