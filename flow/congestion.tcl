source $::env(FLOW_DIR)/setup.tcl
load_stage 7_place

# a global route of the placed level, for its congestion only; nothing is saved
global_route -allow_congestion -verbose
