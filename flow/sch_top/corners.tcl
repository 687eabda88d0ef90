# the top's stages from the clock tree on: both modes at the slow and the
# fast corner, one scene each, with the partitions' views of each corner; a
# stage that names its corner reads that corner's libraries alone, as
# sign-off times it

set slow_libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
if {[info exists ::env(STAGE_CORNER)]} {
  set stage_corners [list $::env(STAGE_CORNER)]
  set corner_libs [dict create $::env(STAGE_CORNER) $slow_libs]
} else {
  set stage_corners {ss ff}
  set corner_libs [dict create ss $slow_libs ff [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]]
}
foreach corner $stage_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}

source $::env(FLOW_DIR)/sch_top/hooks.tcl
set block_name $::env(DESIGN_NAME)
set scenes {}
foreach mode {func shift} {
  foreach corner $stage_corners {
    lappend scenes ${mode}_$corner
  }
}

# behind the clock tree the constraints are read with the tree built, so
# that the port budgets count from the registers' mean clock arrival
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {![info exists ::scenes_defined]} {
    foreach mode {func shift} {
      foreach corner $::stage_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
      }
    }
    set ::scenes_defined 1
  }
  if {$tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {stage {tree_built 0}} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_constraints $tree_built
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  hook load
}

# Parasitics of the routed wires, by the platform's extraction rules. A port
# budget counts from the register nearest the mean clock arrival that the
# constraints find when they are read, and sign-off reads them on its
# extracted wires; read before the wires, the top's constraints took a
# register 5 ps off sign-off's at FF, and the flow read +6.1 ps of hold on
# the enqueue ports where sign-off read +1.0 ps (run clean-8). Behind the
# tree the constraints are therefore read again once the wires are, and the
# parasitics after them, since a load that the constraints set is timed
# wrongly until they are read.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  if {$::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      read_sdc -mode $mode [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
      set_propagated_clock [all_clocks]
    }
    read_spef $spef
  }
}

proc save_stage {stage} {
  global_connect
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog $::env(RESULTS_DIR)/$stage.v
}

# worst slack of one scene
proc scene_slack {scene side} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $side -format slack_only }
  set slack none
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> value] && ($slack eq "none" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

# setup and hold of every scene, the clock trees, the worst paths and the
# cell count with the SLVT share
proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  set out [open $report w]
  foreach scene $::scenes {
    puts $out [format "scene %-9s setup %8s  hold %8s" $scene [scene_slack $scene max] [scene_slack $scene min]]
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $out [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  close $out
  report_tns -max -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_design_area >> $report
  foreach corner $::stage_corners {
    report_clock_latency -scenes func_$corner -digits 1 >> $report
    report_clock_skew -scenes func_$corner -digits 1 >> $report
  }
  if {"ss" in $::stage_corners} {
    report_checks -path_delay max -scenes func_ss -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  }
  if {"ff" in $::stage_corners} {
    report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  }
}

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# a partition's insertion after its clock pin, which its view stage writes
# beside the timing view of each corner: the midpoint between the mean clock
# arrival at its input ports' registers and that at its output ports'. A
# path across a boundary runs from one partition's output registers to
# another's input registers, so a branch on that midpoint gives the paths of
# both directions the same skew. The midpoint of the earliest and the latest
# port register, used before, follows the two outliers alone: run clean-7,
# balanced on it, read -66.2 ps from the arbiter to tile 3 and -35.7 ps back
# in flat timing at SS.
proc port_arrival {lib} {
  set handle [open [file rootname $lib].port_arrival]
  set fields [gets $handle]
  close $handle
  if {[llength $fields] != 6} {
    error "[file rootname $lib].port_arrival: six fields expected, read '$fields'"
  }
  lassign $fields mean count earliest latest inputs outputs
  return [expr {($inputs + $outputs) / 2}]
}

# registers below a clock net, through the tree's buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set found [concat $found [registers_below [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc mean_arrival {registers scene} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [clock_arrival [$inst getName]/CLK $scene]}]
  }
  return [expr {$total / [llength $registers]}]
}

# buffers that hold repair added, by the names it gives them
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
