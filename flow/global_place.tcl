source $::env(FLOW_DIR)/setup.tcl
load_stage 4_scan

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# spare cells of the level, if it keeps any
if {[file exists $level_dir/spares.tcl]} {
  source $level_dir/spares.tcl
}

report_stage 5_global_place
save_stage 5_global_place
