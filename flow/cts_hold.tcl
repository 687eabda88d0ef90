source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/8_cts.odb
read_corner_constraints ff
estimate_parasitics -placement

# the memories ask 50 ps of hold at every corner, so hold buffers are freed
# for this repair, which the barred weak sizes would otherwise exclude
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
hold_output_drivers 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
hold_output_drivers 0
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_hold
save_stage 8_hold
