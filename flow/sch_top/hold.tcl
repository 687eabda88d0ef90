source $::env(FLOW_DIR)/sch_top/corners.tcl
load_stage 11_eco 1
set block [ord::get_db_block]
extract_routed $::env(RESULTS_DIR)/12_hold_start.spef

# hold on extracted wires at the fast corner alone, with the hold cells
# freed as in the partitions: the enqueue ports' paths miss hold by some
# 20 ps at FF, which took two or three delay buffers each
set before [hold_buffers]

# A buffer that drives a heavy net keeps its cell through the repair. With
# the hold cells freed the repair made 293 of the top's input buffers hold
# cells, and one of them, an HB1xp67 on the 18.8 fF wire from scan_in[1] to
# tile 0, broke the slew limit at SS in run clean-9, where this session of
# FF alone cannot see it. A hold cell reaches that limit at SS near 17 fF;
# nets above HOLD_GUARD_CAP keep their driver.
set guarded {}
foreach pin [get_pins */Y] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match BUF* $master] && ![string match HB* $master]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_property $net capacitance] <= $::env(HOLD_GUARD_CAP)} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    error "hold guard: no instance [get_full_name $cell] in the database"
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend guarded $inst
  }
}
puts "hold guard: [llength $guarded] buffers on nets over $::env(HOLD_GUARD_CAP) fF keep their cell"

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
hook routed_hold
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
foreach inst $guarded {
  $inst setDoNotTouch 0
}
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "hold buffers on extracted wires: [expr {[hold_buffers] - $before}] added"

save_stage 12_hold
extract_routed $::env(RESULTS_DIR)/12_hold.spef
report_stage 12_hold
