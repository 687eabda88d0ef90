source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 8_hold 1

# the route fails on any overflow: detailed routing starts only from a
# global route that fits
global_route -congestion_report_file $::env(REPORTS_DIR)/9_congestion.rpt -verbose

# setup repair on the global routes' parasitics, then the routes of the
# cells that moved; hold waits for the extracted wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
save_stage 9_global_route
report_stage 9_global_route
