source $::env(FLOW_DIR)/setup.tcl
load_stage 11_eco 1

# Sign-off times each corner in a session of its own, and the port budgets
# then count from the register nearest that corner's mean arrival. This pass
# is such a session at FF: the joint session of both corners chose another
# register and read up to 7.5 ps more hold at some control inputs.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_routed_timing -skip_design -setup_margin 0 -hold_margin $::env(FAST_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -hold_args {-max_buffer_percent 30}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt -verbose 1
save_stage 12_hold

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 12_hold
