source $::env(FLOW_DIR)/setup.tcl
load_stage 4_scan

# wire length alone: timing-driven placement buffered nearly every bus bit
# between the partitions, which the bus budget does not need and the
# channels have no room for; repair after placement buffers only what misses
global_placement -density $::env(PLACE_DENSITY)

report_stage 5_global_place
save_stage 5_global_place
