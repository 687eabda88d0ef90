source $::env(FLOW_DIR)/setup.tcl
load_stage 7_place

# static drop at placement, every net and register toggling a tenth of the
# clocks and the memories at their views' power, fed over the M6 supply pins
estimate_parasitics -placement
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net
}
