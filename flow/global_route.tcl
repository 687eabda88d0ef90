source $::env(FLOW_DIR)/setup.tcl
load_stage 8_hold 1

# no overflow is accepted: the stage fails with it
global_route -congestion_iterations 100 -verbose

# repair on the routes' wires, then the changed nets are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 9_global_route
save_stage 9_global_route
