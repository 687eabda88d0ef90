source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/13_fill.odb
set name [[ord::get_db_block] getName]

# one corner a session, from the routed and extracted layout, with the port
# budgets on the built tree; the constraints hold no driving cell, which a
# view would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
