source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins
# that the top reaches from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -pitch $::env(${layer}_STRAP_PITCH) -offset $::env(${layer}_STRAP_OFFSET) \
    -width $::env(${layer}_STRAP_WIDTH) -spacing $::env(${layer}_STRAP_SPACING)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: their M4 supply bars meet the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
save_stage 3_pdn
