# laypnr's own commands in the partitions' layout, by the flow's hook point
# (hook in flow/setup.tcl)

switch $::hook_point {
  routed_setup {
    # setup repair on extracted wires, with the routes of what it changes;
    # area is cheap at the partitions' utilization, so the repair may spend
    # more of it for each picosecond
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
    repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold -all_gains \
      -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  }
  routed_hold {
    # hold repair on extracted wires, with the routes of what it changes
    repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) \
      -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -hold_args {-max_buffer_percent 30}
  }
}
