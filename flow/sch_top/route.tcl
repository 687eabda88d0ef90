source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 9_global_route 1

global_route -congestion_report_file $::env(REPORTS_DIR)/10_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/10_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# timing and limits on extracted wires, hold at the fast corner with a small
# margin for the sign-off's own extraction
hook detailed_route

# fillers in every gap of the rows; they hold only the rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement

drt::check_drc -output_file $::env(REPORTS_DIR)/10_route_drc.rpt
set violations [regexp -all {violation type:} [read [open $::env(REPORTS_DIR)/10_route_drc.rpt]]]
set report [open $::env(REPORTS_DIR)/10_route_checks.rpt w]
puts $report "router violations $violations"
close $report

save_stage 10_route
extract_routed $::env(RESULTS_DIR)/10_route.spef
report_stage 10_route
