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

# mean, earliest and latest clock arrival at the registers on port paths,
# from the clock pin, for the top's balance of its trunks
proc clock_pin_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]}]
}

# registers that a port reaches through logic, by the database's netlist
proc port_registers {} {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en test_mode}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen f[$inst getName]]} {
        continue
      }
      dict set seen f[$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen b[$inst getName]]} {
        continue
      }
      dict set seen b[$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
set registers [port_registers]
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
