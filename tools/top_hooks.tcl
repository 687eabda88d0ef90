# laypnr's own commands and options in the top's layout, by the flow's hook
# point (flow/sch_top/hooks.tcl)

switch $::hook_point {
  load {
    # no buffers against crosstalk on the nets into and over the
    # partitions, which no limit asks for: with them the repair at global
    # route put 4,400 buffers on the bus
    set_signoff_parts -noise_cures 0
  }
  clock_tree {
    # the balance of the trees is the flow's own; the builder's skew limit
    # and no delay of a tree for hold into another
    set ::hook_args [list -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance]
  }
  routed_setup {
    # setup repair on extracted wires, with the routes of what it changes
    repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_hold \
      -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  }
  routed_hold {
    # hold repair on extracted wires, with the routes of what it changes
    repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) \
      -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  }
}
