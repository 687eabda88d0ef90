source $::env(FLOW_DIR)/setup.tcl
load_stage 4_scan

# the AHB-Lite slave and its synchronizers stay in the north end strip, by
# their pins; tile 0's ties share the strip, fixed since the floorplan
set block [ord::get_db_block]
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sch_tile_w"} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set halo [micron $::env(MACRO_HALO_Y)]
set region [odb::dbRegion_create $block ahb_slave]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$tile_top + $halo}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region ahb_slave]
foreach inst [$block getInsts] {
  if {[string match u_slave.* [$inst getName]] || [regexp {^u_reset\.u_sync_(slave|core_hclk)\.} [$inst getName]]} {
    $group addInst $inst
  }
}

# wire length alone: timing-driven placement buffered nearly every bus bit
# between the partitions, which the bus budget does not need and the
# channels have no room for; repair after placement buffers only what misses
global_placement -density $::env(PLACE_DENSITY)

# the fence goes once its cells are placed: it would keep the repair's
# buffers and the hclk tree, which join no group, out of the strip
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

report_stage 5_global_place
save_stage 5_global_place
