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
extract_routed [file rootname $::env(VIEW_LIB)].spef

write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# mean, earliest and latest clock arrival at the port registers, which the
# top's balance of its trunks reads; the ingress registers that are clocked
# early (PORT_BALANCE_EARLY_PORTS) meet no other partition and are left out
set registers [port_registers]
if {[info exists ::env(PORT_BALANCE_EARLY_PORTS)]} {
  set early [input_registers [split $::env(PORT_BALANCE_EARLY_PORTS) ,]]
  set registers [lmap register $registers { expr {$register in $early ? [continue] : $register} }]
}
set arrivals {}
foreach register $registers {
  set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  lappend arrivals [clock_pin_arrival $clock_pin]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set arrival [open [file rootname $::env(VIEW_LIB)].port_arrival w]
puts $arrival [format "%.2f %d %.2f %.2f" $mean [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $arrival
