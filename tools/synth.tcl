# settings come from tools.mk through the environment

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

# libraries: the first one sets the units, so the macros' views come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# levels that stand as black boxes where their views are not built yet
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# registers keep their names and polarity, so that the layout can be proved
# register by register against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# port budgets count from the registers' clock, not from the clock port
set_clock_latency 0 [get_clocks clk]

set_thread_count $::env(THREADS)
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist $out/netlist.v
