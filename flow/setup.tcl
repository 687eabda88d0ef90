# views of the platform and the level, read by every stage; from the clock
# tree on, the fast corner's libraries are read too

set slow_libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(FAST_LIB_FILES)]} {
  set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# With the fast libraries read, both modes are timed at both corners, one
# scene each. Behind a built tree the port budgets follow the tree's mean
# arrival, so the constraints are read with clock_tree_built set.
proc read_constraints {{tree 0}} {
  set ::clock_tree_built $tree
  if {[info exists ::fast_libs]} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    if {![info exists ::scenes]} {
      foreach mode {func shift} {
        define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
        define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
      }
      set ::scenes {func_ss func_ff shift_ss shift_ff}
    }
  } else {
    read_sdc $::env(SDC_FILE)
  }
  if {$tree} {
    foreach mode [expr {[info exists ::fast_libs] ? {shift func} : {default}}] {
      if {$mode ne "default"} {
        set_mode $mode
      }
      set_propagated_clock [all_clocks]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$tree} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off times each corner in a session of its own, and a port budget
# counts from the register nearest that corner's mean arrival. The joint
# session of both corners takes that reference off by up to tens of
# picoseconds at either corner and repairs port paths against the wrong
# edge, so the last setup repair runs with SS alone and every hold repair
# with FF alone, in sessions that read this; the corner's libraries are the
# level's LIB_FILES there.
proc read_corner_constraints {corner} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set ::scenes {}
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $::slow_libs
    set_mode $mode
    set_propagated_clock [all_clocks]
    lappend ::scenes ${mode}_$corner
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A port budget counts from the register nearest the mean clock arrival that
# the constraints find when they are read, and sign-off reads them on its
# extracted wires. Read before any parasitics, they took a register of tile W
# 3.5 ps off sign-off's, so that the flow read +8.1 ps of hold where sign-off
# read +4.6 ps. A routed stage therefore reads its constraints again once the
# wires are extracted, and then the parasitics again, since a load that the
# constraints set is timed wrongly until they are read.
proc read_routed_constraints {spef} {
  foreach mode {func shift} {
    set_mode $mode
    read_sdc -mode $mode [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
    set_propagated_clock [all_clocks]
  }
  read_spef $spef
}

# steps that belong to the layout tool in use stand with the tools; a stage
# calls the hook at its named points, and a point that the tool needs
# nothing at passes
proc hook {point} {
  set ::hook_args {}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set ::hook_point $point
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
  return $::hook_args
}

# parasitics of the routed wires by the platform's extraction rules, read
# back for timing
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc load_stage {stage {tree 0}} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_constraints $tree
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {stage} {
  global_connect
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}

proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report

  # setup and hold of every scene
  if {[info exists ::scenes]} {
    set scenes [open $report a]
    foreach scene $::scenes {
      foreach {side path} {setup max hold min} {
        set slack none
        with_output_to_variable text {report_checks -scenes $scene -path_delay $path -format slack_only}
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
        puts $scenes [format "scene %s %s %s" $scene $side $slack]
      }
    }
    close $scenes
  }

  # cells without taps, and the share of SLVT among them
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set mix [open $report a]
  puts $mix [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  close $mix
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_internal.rpt
}

set block_name $::env(DESIGN_NAME)
set level_dir $::env(FLOW_DIR)/$block_name

# every plain flop has a scan flop of the same drive and Vt
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

# A buffer at every port but the clock, so that the top meets a cell of known
# drive and load there: an input feeds one buffer alone, and an output is
# driven by one. The port keeps its net in both cases, since a net of the
# port's name left elsewhere would join the port in the written netlist.
proc port_buffer_like {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

# Buffers that drive an output port or a memory's pin keep their size
# through hold repair, which then pads ahead of them. Resized to a hold cell,
# one drove the top's load with 158 ps at SS after the last setup repair,
# and one a memory's write data pin with a slew of 0.34 ns against 0.32,
# which a hold session of FF alone does not see.
proc hold_output_drivers {hold} {
  foreach net [[ord::get_db_block] getNets] {
    set heavy 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set heavy 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set heavy 1
      }
    }
    if {!$heavy} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [port_buffer_like [$iterm getInst]]} {
        [$iterm getInst] setDoNotTouch $hold
      }
    }
  }
}

proc add_port_buffers {} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set added 0
  set index 0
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
    while {[$block findNet port_net_$index] ne "NULL" || [$block findInst port_buffer_$index] ne "NULL"} {
      incr index
    }
    set port_net [odb::dbNet_create $block port_net_$index]
    set inst [odb::dbInst_create $block $port_buffer port_buffer_$index]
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
    incr index
  }
  puts "port buffers added: $added"
}

# clock arrival at a register's clock pin, midway between early and late
proc clock_pin_arrival {pin {scene ""}} {
  if {$scene eq ""} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
  } else {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]}]
}

# registers that the input ports matching one of the patterns reach through
# logic
proc input_registers {patterns} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# registers that a port reaches through logic, by the database's netlist:
# both sides, or those of the input or the output ports alone, of the ports
# whose names match one of the patterns
proc port_registers {{side both} {patterns *}} {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en test_mode}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {$side ne "output"} {
        lappend forward $net
      }
    } elseif {$side ne "input"} {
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
