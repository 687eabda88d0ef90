source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 11_eco 1
extract_routed $::env(RESULTS_DIR)/12_hold_start.spef

# hold on extracted wires at the fast corner alone
set before [hold_buffers]
hook routed_hold
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "hold buffers on extracted wires: [expr {[hold_buffers] - $before}] added"

save_stage 12_hold
extract_routed $::env(RESULTS_DIR)/12_hold.spef
report_stage 12_hold
