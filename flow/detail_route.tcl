source $::env(FLOW_DIR)/setup.tcl
load_stage 9_global_route 1

# the guides are made again from the saved placement, which is unchanged
global_route -congestion_iterations 100
detailed_route -output_drc $::env(REPORTS_DIR)/10_route_drc.rpt -verbose 1
save_stage 10_route

# timing on extracted wires, after the database and the DEF are written
extract_routed $::env(RESULTS_DIR)/10_route.spef
report_stage 10_route
