source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 9_global_route 1

global_route -congestion_report_file $::env(REPORTS_DIR)/10_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/10_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

save_stage 10_route
extract_routed $::env(RESULTS_DIR)/10_route.spef
report_stage 10_route
