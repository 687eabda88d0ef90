source $::env(FLOW_DIR)/setup.tcl
load_stage 11_eco 1

# Sign-off times each corner in a session of its own, so a port budget counts
# from the register nearest that corner's mean arrival, which the joint
# session of both corners does not see. Hold buffers that a sign-off run found
# on the wrong side of a port path's narrow window are sized one by one, from
# the list that scripts/signoff_eco.py made of that run; only the swapped
# cells move, and their nets are routed again.
set block [ord::get_db_block]
set swapped {}
proc swap_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend ::swapped $inst
}
if {[file exists $level_dir/signoff_swaps.tcl]} {
  source $level_dir/signoff_swaps.tcl
}
if {[llength $swapped]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $swapped} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "hold buffers sized from sign-off: [llength $swapped]"
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt -verbose 1
save_stage 12_hold

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 12_hold
