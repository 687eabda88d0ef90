source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/11_eco.odb
read_corner_constraints ff

# hold repair on extracted wires
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -hold_args {-max_buffer_percent 30}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt -verbose 1
save_stage 12_hold

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 12_hold
