source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/10_route.odb
read_corner_constraints ss

add_port_buffers

# only the new buffers move into place, and only the nets that changed are
# routed again
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
detailed_route -verbose 0

# the port registers' balance again on extracted wires, by Vt alone
extract_routed $::env(RESULTS_DIR)/11_eco_start.spef
set routed_balance 1
set balance_report 11_eco_port_balance.rpt
source $::env(FLOW_DIR)/port_balance.tcl
read_routed_constraints $::env(RESULTS_DIR)/11_eco_start.spef

# setup repair on extracted wires at SS alone, with the margin that the top
# needs; hold follows in a session of FF alone. Area is cheap at this
# utilization, so the repair may spend more of it for each picosecond.
hook routed_setup
detailed_route -output_drc $::env(REPORTS_DIR)/11_eco_drc.rpt -verbose 1
save_stage 11_eco

extract_routed $::env(RESULTS_DIR)/11_eco.spef
read_routed_constraints $::env(RESULTS_DIR)/11_eco.spef
report_stage 11_eco
