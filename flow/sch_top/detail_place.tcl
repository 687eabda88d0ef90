source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/sch_top/hooks.tcl
load_stage 6_stitch
hook load

# the scan enable and other wide nets get buffer trees here; the ports have
# theirs since the floorplan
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
