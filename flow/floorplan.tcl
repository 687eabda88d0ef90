source $::env(FLOW_DIR)/setup.tcl

read_technology
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints

# outline and core as delivered, from the settings
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set ::site_width [ord::dbu_to_microns [$site getWidth]]
set ::row_height [ord::dbu_to_microns [$site getHeight]]

# utilization of the scan netlist, every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/2_floorplan_area.rpt w]
puts $report [format "scan netlist cell area %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "utilization %.1f %%" $utilization]
close $report
if {$utilization > $::env(MAX_UTILIZATION)} {
  error [format "utilization %.1f%% over %s%%: the netlist does not fit the outline" $utilization $::env(MAX_UTILIZATION)]
}

# macros and pins of the level
source $level_dir/floorplan.tcl

# halos and taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

save_stage 2_floorplan
