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

# Clock arrival at the port registers, which the top's balance of its
# trunks reads. The top drives the clock pin from a branch buffer
# (VIEW_CLOCK_DRIVER, with VIEW_CLOCK_SLEW ps at its input), so the arrivals
# are read behind that driver once the view is written: with the ideal edge
# of the view's constraints they came out 7 to 8.5 ps earlier than in flat
# timing, unequally between the levels. The ingress registers that are
# clocked early (PORT_BALANCE_EARLY_PORTS) meet no other partition and are
# left out. The file holds the mean, the count, the earliest and the latest
# of all of them, then the mean of the input ports' registers and the mean
# of the output ports' registers among the ports that meet another partition
# (VIEW_BALANCE_PORTS): the skew across a boundary sets one partition's
# output registers against another's input registers on those ports.
set_driving_cell -lib_cell $::env(VIEW_CLOCK_DRIVER) -pin Y \
  -input_transition_rise $::env(VIEW_CLOCK_SLEW) -input_transition_fall $::env(VIEW_CLOCK_SLEW) [get_ports clk]
set early {}
if {[info exists ::env(PORT_BALANCE_EARLY_PORTS)]} {
  set early [input_registers [split $::env(PORT_BALANCE_EARLY_PORTS) ,]]
}
proc arrivals_of {registers early} {
  set arrivals {}
  foreach register $registers {
    if {$register in $early} {
      continue
    }
    set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    lappend arrivals [clock_pin_arrival $clock_pin]
  }
  if {![llength $arrivals]} {
    error "no port register with a clock pin"
  }
  return $arrivals
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set arrivals [arrivals_of [port_registers] $early]
set bus [split $::env(VIEW_BALANCE_PORTS) ,]
set inputs [arrivals_of [port_registers input $bus] $early]
set outputs [arrivals_of [port_registers output $bus] $early]
set arrival [open [file rootname $::env(VIEW_LIB)].port_arrival w]
puts $arrival [format "%.2f %d %.2f %.2f %.2f %.2f" [mean_of $arrivals] [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $inputs] [mean_of $outputs]]
close $arrival
