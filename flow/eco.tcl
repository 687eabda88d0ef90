source $::env(FLOW_DIR)/setup.tcl
load_stage 10_route 1

# A buffer at every port but the clock, so that the top meets a cell of
# known drive and load there: an input feeds one buffer alone, and an output
# is driven by one. The port keeps its net in both cases, since a net of the
# port's name left elsewhere would join the port in the written netlist. This comes after routing, where hold buffers already
# stand at most inputs: placed before the tree, a buffer on every bus input of
# the arbiter left too little room between hold and setup.
proc port_buffer_like {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {$input} {
    set kept [expr {[llength $iterms] == 0 || ([llength $iterms] == 1 && [port_buffer_like [[lindex $iterms 0] getInst]])}]
  } else {
    set kept 0
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [port_buffer_like [$iterm getInst]]} {
        set kept 1
      }
      if {[$iterm isOutputSignal] && [string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
        set kept 1
      }
    }
  }
  if {$kept} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set port_net [odb::dbNet_create $block port_net_$added]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$added]
  if {$input} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr added
}
puts "port buffers added: $added"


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

# last repair on extracted wires, with the margins that the top needs
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -hold_args {-max_buffer_percent 30}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_route -output_drc $::env(REPORTS_DIR)/11_eco_drc.rpt -verbose 1
save_stage 11_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 11_eco
