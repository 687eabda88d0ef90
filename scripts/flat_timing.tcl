# Flat timing of sch_top: each partition's netlist is linked under the top,
# and each level's parasitics are read at its instance. FLAT_STEP=parasitics
# writes a level's netlist and parasitics from its last database, extracted
# where it is routed and estimated where it is only placed (run once a
# level); FLAT_STEP=timing times one corner and mode and appends to REPORT.

set build $::env(BUILD_DIR)
set flat_dir $build/sch_top/flat
file mkdir $flat_dir

# last database of a level, as the make include names it
proc level_db {level} {
  set path $::env(FLAT_DB_$level)
  if {![file exists $path]} {
    error "$level has no database $path"
  }
  return $path
}

if {$::env(FLAT_STEP) eq "parasitics"} {
  set level $::env(FLAT_LEVEL)
  foreach lib [concat $::env(LIB_FILES) $::env(LEVEL_MACRO_LIBS)] {
    read_liberty $lib
  }
  if {$level eq "sch_top"} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty $lib
    }
  }
  set db [level_db $level]
  read_db $db
  source $::env(PLATFORM_DIR)/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $flat_dir/$level.spef
  } else {
    estimate_parasitics -placement -spef_file $flat_dir/$level.spef
  }
  write_verilog $flat_dir/$level.v
  set source [open $flat_dir/$level.source w]
  puts $source "[file tail $db] [expr {$routed ? "extracted" : "estimated from placement"}]"
  close $source
  exit
}

# one corner and one mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set libs [dict get [dict create ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES) tt $::env(TYPICAL_LIB_FILES)] $corner]
foreach lib [concat $libs $::env(LEVEL_MACRO_LIBS)] {
  read_liberty $lib
}
foreach level [concat $::env(LEVELS) sch_top] {
  read_verilog $flat_dir/$level.v
}
link_design -hier sch_top

# a top with a clock tree is timed with propagated clocks, and its port
# budgets count from the mean arrival at every register of the flat design
set source [read [open $flat_dir/sch_top.source]]
set ::clock_tree_built [expr {[lindex [split $source _] 0] >= 8}]
read_sdc [lindex $::env(SDC_FILES) [expr {$mode eq "shift"}]]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set sources {}
set partitions {}
foreach level $::env(LEVELS) {
  foreach inst [get_cells -filter "ref_name == $level" *] {
    set name [get_full_name $inst]
    lappend partitions $name
    read_spef -path $name $flat_dir/$level.spef
    lappend sources "$name ($level): [string trim [read [open $flat_dir/$level.source]]]"
  }
}
read_spef $flat_dir/sch_top.spef
lappend sources "top: [string trim $source]"

# at the typical corner only the power, by the default activity and the
# memories' stated figures, for the grid's current
if {$corner eq "tt"} {
  set report [open $::env(REPORT) a]
  puts $report "== corner tt, mode $mode, power by default activity"
  close $report
  report_power -digits 2 >> $::env(REPORT)
  exit
}

set report [open $::env(REPORT) a]
puts $report "== corner $corner, mode $mode, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
foreach source $sources {
  puts $report "parasitics $source"
}
puts $report [format "setup: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

proc heading {text} {
  set report [open $::env(REPORT) a]
  puts $report $text
  close $report
}

# clock latency and skew over every register of the flat design
heading "-- clock latency and skew"
report_clock_latency -digits 1 >> $::env(REPORT)
report_clock_skew -digits 1 >> $::env(REPORT)

# worst path of the session, then the worst across each partition's
# boundary, in and out, and along each bus between two partitions
foreach side {max min} {
  heading "-- worst $side path"
  report_checks -path_delay $side -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
}
set side [expr {$corner eq "ff" ? "min" : "max"}]
foreach inst [lsort $partitions] {
  foreach direction {input output} {
    heading "-- $side paths through the ${direction}s of $inst"
    report_checks -path_delay $side -through [get_pins -filter "direction == $direction" $inst/*] \
      -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  }
}
foreach from [lsort $partitions] {
  foreach to [lsort $partitions] {
    if {$from eq $to} {
      continue
    }
    set outputs [get_pins -filter "direction == output" $from/*]
    set inputs [get_pins -filter "direction == input" $to/*]
    heading "-- $side paths from $from to $to"
    report_checks -path_delay $side -through $outputs -through $inputs -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  }
}
