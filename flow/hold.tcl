source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/11_eco.odb
read_corner_constraints ff
extract_routed $::env(RESULTS_DIR)/12_hold_start.spef
read_routed_constraints $::env(RESULTS_DIR)/12_hold_start.spef

# hold repair on extracted wires
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
hold_output_drivers 1
hook routed_hold
hold_output_drivers 0
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt -verbose 1
save_stage 12_hold

extract_routed $::env(RESULTS_DIR)/12_hold.spef
read_routed_constraints $::env(RESULTS_DIR)/12_hold.spef
report_stage 12_hold
