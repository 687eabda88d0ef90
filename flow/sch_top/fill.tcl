source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 12_hold 1

# fillers in every gap of the rows; they hold only the rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement

drt::check_drc -output_file $::env(REPORTS_DIR)/13_fill_drc.rpt
set violations [regexp -all {violation type:} [read [open $::env(REPORTS_DIR)/13_fill_drc.rpt]]]
set report [open $::env(REPORTS_DIR)/13_fill_checks.rpt w]
puts $report "router violations $violations"
puts $report "hold buffers [hold_buffers]"
close $report

save_stage 13_fill
extract_routed $::env(RESULTS_DIR)/13_fill.spef
report_stage 13_fill
