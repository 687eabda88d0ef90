# views of the platform and the level, read by every stage; from the clock
# tree on, the fast corner's libraries are read too

set slow_libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(FAST_LIB_FILES)]} {
  set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# With the fast libraries read, both modes are timed at both corners, one
# scene each. Behind a built tree the port budgets follow the tree's mean
# arrival, so the constraints are read with clock_tree_built set.
proc read_constraints {{tree 0}} {
  set ::clock_tree_built $tree
  if {[info exists ::fast_libs]} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    if {![info exists ::scenes]} {
      foreach mode {func shift} {
        define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
        define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
      }
      set ::scenes {func_ss func_ff shift_ss shift_ff}
    }
  } else {
    read_sdc $::env(SDC_FILE)
  }
  if {$tree} {
    foreach mode [expr {[info exists ::fast_libs] ? {shift func} : {default}}] {
      if {$mode ne "default"} {
        set_mode $mode
      }
      set_propagated_clock [all_clocks]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$tree} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage {tree 0}} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_constraints $tree
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {stage} {
  global_connect
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}

proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report

  # setup and hold of every scene
  if {[info exists ::fast_libs]} {
    set scenes [open $report a]
    foreach scene $::scenes {
      foreach {side path} {setup max hold min} {
        set slack none
        with_output_to_variable text {report_checks -scenes $scene -path_delay $path -format slack_only}
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
        puts $scenes [format "scene %s %s %s" $scene $side $slack]
      }
    }
    close $scenes
  }

  # cells without taps, and the share of SLVT among them
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set mix [open $report a]
  puts $mix [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  close $mix
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_internal.rpt
}

set block_name $::env(DESIGN_NAME)
set level_dir $::env(FLOW_DIR)/$block_name

# every plain flop has a scan flop of the same drive and Vt
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

proc micron {value} {
  return [ord::microns_to_dbu $value]
}
