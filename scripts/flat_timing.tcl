# Flat timing of sch_top over the placed levels: each partition's netlist is
# linked under the top, and each level's parasitics are read at its instance.
# FLAT_STEP=parasitics writes a level's wire estimate from its placement (run
# once a level); FLAT_STEP=timing times one corner and mode and appends to
# REPORT. Routed parasitics are used where the level has them.

set build $::env(BUILD_DIR)
set flat_dir $build/sch_top/flat
file mkdir $flat_dir

# placed database of a level: the top's own, or a partition's last stage
proc placed_db {level} {
  foreach stage {7_place 6_stitch 5_global_place} {
    set path $::build/$level/$stage.odb
    if {[file exists $path]} {
      return $path
    }
  }
  error "$level has no placed database"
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
  read_db [placed_db $level]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $flat_dir/$level.spef
  exit
}

# one corner and one mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set libs [dict get [dict create ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES) tt $::env(TYPICAL_LIB_FILES)] $corner]
foreach lib [concat $libs $::env(LEVEL_MACRO_LIBS)] {
  read_liberty $lib
}
foreach level $::env(LEVELS) {
  read_verilog $build/$level/[file rootname [file tail [placed_db $level]]].v
}
read_verilog $build/sch_top/7_place.v
link_design -hier sch_top
read_sdc [lindex $::env(SDC_FILES) [expr {$mode eq "shift"}]]

# parasitics: routed and extracted where a level has them, else the
# placement estimate of the level's own session
set sources {}
set partitions {}
foreach level $::env(LEVELS) {
  foreach inst [get_cells -filter "ref_name == $level" *] {
    set name [get_full_name $inst]
    lappend partitions $name
    set routed $build/signoff/$level/parasitics/[string toupper $corner].spef
    if {[file exists $routed]} {
      read_spef -path $name $routed
      lappend sources "$name ($level): extracted, $routed"
    } else {
      read_spef -path $name $flat_dir/$level.spef
      lappend sources "$name ($level): estimated from placement"
    }
  }
}
read_spef $flat_dir/sch_top.spef
lappend sources "top: estimated from placement"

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
puts $report "== corner $corner, mode $mode, ideal clocks"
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

# worst path of the session, then the worst across each partition's
# boundary, in and out, and along each bus between two partitions
set side [expr {$corner eq "ff" ? "min" : "max"}]
heading "-- worst $side path"
report_checks -path_delay $side -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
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
