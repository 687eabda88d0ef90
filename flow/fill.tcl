source $::env(FLOW_DIR)/setup.tcl
load_stage 10_route 1

# every gap in the rows is filled; fillers carry only the supply rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/11_fill_drc.rpt
save_stage 11_fill
write_verilog $::env(RESULTS_DIR)/11_fill.v
