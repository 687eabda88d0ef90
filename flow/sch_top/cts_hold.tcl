source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 8_cts 1
estimate_parasitics -placement

# hold at the fast corner alone, as sign-off times it; with the slow corner
# loaded as well, the port budgets' reference register moved by up to 30 ps
# and the repair padded the ingress ports for misses that sign-off does not see
set before [hold_buffers]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement
puts "hold buffers at the tree: [expr {[hold_buffers] - $before}] added"

estimate_parasitics -placement
save_stage 8_hold
report_stage 8_hold
