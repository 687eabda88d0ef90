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

# setup repair on extracted wires at SS alone, with the margin that the top
# needs; hold follows in a session of FF alone. Area is cheap at this
# utilization, so the repair may spend more of it for each picosecond.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold -all_gains \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
detailed_route -output_drc $::env(REPORTS_DIR)/11_eco_drc.rpt -verbose 1
save_stage 11_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 11_eco
