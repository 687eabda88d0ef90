source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 9_global_route 1
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

global_route -congestion_report_file $::env(REPORTS_DIR)/10_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/10_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# timing and limits on extracted wires, hold at the fast corner with a small
# margin for the sign-off's own extraction
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN)

# fillers in every gap of the rows; they hold only the rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement

set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/10_route_drc.rpt]
set faults [check_wiring]
set report [open $::env(REPORTS_DIR)/10_route_checks.rpt w]
puts $report "router violations $violations"
puts $report "wiring faults $faults"
close $report

save_stage 10_route
extract_parasitics -for_timing
report_stage 10_route
