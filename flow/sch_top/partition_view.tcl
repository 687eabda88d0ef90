source $::env(FLOW_DIR)/setup.tcl

# the partition's latest database: its floorplan until it is placed
read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
set name [$block getName]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}

# a database from the clock tree on has its clock propagated, so that the
# view carries the partition's insertion delay in its arcs and clock tree
# paths; a routed one is extracted
set stage [lindex [split [file tail $::env(PARTITION_DB)] _] 0]
set tree_built [expr {$stage >= 8}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $tree_built
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$placed} {
  estimate_parasitics -placement
}

# timing view of one corner; the abstract is the same at every corner
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
