source $::env(FLOW_DIR)/setup.tcl
load_stage 12_hold 1

# every gap in the rows is filled; fillers carry only the supply rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/13_fill_drc.rpt
save_stage 13_fill
write_verilog $::env(RESULTS_DIR)/13_fill.v
