source $::env(FLOW_DIR)/setup.tcl
load_stage 7_place
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Port buffers stand before the tree, so that the port budgets meet the
# cells that the top will see. Each port's budget then covers its buffer, and
# no hold buffer is needed on a bus bit whose least delay the budgets give.
add_port_buffers
detailed_placement

# The memories stay on the clock while the tree is built, and each gets a
# leaf buffer of its own in the register tree. Taken off and hung on the
# nearest register leaf afterwards, they sat at the end of long leaf wires,
# and the fast corner's hold misses tripled.
set sink_buffer {}
if {[info exists ::env(CTS_SINK_BUFFER)]} {
  set sink_buffer [list -sink_clustering_buffer $::env(CTS_SINK_BUFFER)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list [split $::env(CTS_BUFFERS) ,] \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) {*}$sink_buffer

if {[info exists ::env(MEMORY_HOLD_MARGIN)]} {
  estimate_parasitics -placement
  read_constraints 1
  set memory_clock_report 8_cts_memory_clock.rpt
  source $::env(FLOW_DIR)/memory_clock.tcl
}

estimate_parasitics -placement
read_constraints 1
estimate_parasitics -placement
set balance_report 8_cts_port_balance.rpt
source $::env(FLOW_DIR)/port_balance.tcl

# port budgets from the balanced tree's mean arrival, then setup repair at both corners
read_constraints 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts
set clocks [open $::env(REPORTS_DIR)/8_cts_clock.rpt w]
foreach scene $::scenes {
  with_output_to_variable skew {report_clock_skew -scenes $scene}
  with_output_to_variable latency {report_clock_latency -scenes $scene}
  puts $clocks "scene $scene\n$skew\n$latency"
}
close $clocks
save_stage 8_cts
