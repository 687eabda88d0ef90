# views of the platform and the level, read by every stage

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_constraints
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
