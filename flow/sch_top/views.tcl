source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/13_fill.odb

# as the partitions' views: one corner a session, on the routed and extracted
# top with the partitions by their own views of that corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed [file rootname $::env(VIEW_LIB)].spef

write_timing_model -library_name sch_top_$::env(VIEW_CORNER) -cell_name sch_top $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The abstract fills the die's bounding box on every layer, the notch too,
  # where the crossbar control block stands; each such obstruction becomes the
  # die's own outline instead.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend outline [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]
  }
  set file [open $::env(VIEW_LEF)]
  set lines [split [read -nonewline $file] \n]
  close $file
  set file [open $::env(VIEW_LEF) w]
  set obstructions 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    }
    if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set same 1
      foreach value [list $x0 $y0 $x1 $y1] edge $box {
        if {abs($value - $edge) > 0.001} {
          set same 0
        }
      }
      if {$same} {
        set line "${indent}POLYGON $outline ;"
      }
    }
    puts $file $line
  }
  close $file
}
