source $::env(FLOW_DIR)/setup.tcl
load_stage 11_eco 1

# every gap in the rows is filled; fillers carry only the supply rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/12_fill_drc.rpt
save_stage 12_fill
write_verilog $::env(RESULTS_DIR)/12_fill.v
