source $::env(FLOW_DIR)/setup.tcl
load_stage 6_stitch

# the scan enable and other wide nets get buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_place
save_stage 7_place
write_verilog $::env(RESULTS_DIR)/7_place.v
