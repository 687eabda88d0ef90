set work $::env(FLAT_IR_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(FLAT_IR_LEFS) $work/probes.lef] {
  read_lef $lef
}
read_def $work/flat.def

# sheet resistance of each metal (ohm per square) and resistance of each cut
# (ohm), as the sign-off analysis sets them, since the platform's LEF has none
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# instance power
set powers [open $work/power.tsv]
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name watts
  set_pdnsim_inst_power -inst $name -power $watts
}
close $powers

# static drop of each supply, fed at the pins of the merged DEF
set_pdnsim_net_voltage -net VDD -voltage $::env(FLAT_IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $work/$net.errors -voltage_file $work/$net.voltage.csv
}
