source $::env(FLOW_DIR)/pins.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# memories: a group per input along the north edge, each a link RAM facing a
# stack of the list RAM over the two flow RAMs across a shared pin channel
lassign [macro_size fakeram7_256x34] link_width link_height
lassign [macro_size fakeram_32x46] flow_width flow_height
lassign [macro_size fakeram7_64x28] list_width list_height
set channel $::env(PIN_CHANNEL)
set back_gap $::env(MACRO_BACK_GAP)
set group_width [expr {$link_width + $channel + $list_width}]
set row_width [expr {4 * $group_width + 3 * $back_gap}]
set x [expr {($core_x0 + $core_x1 - $row_width) / 2}]
for {set input 0} {$input < 4} {incr input} {
  set link [input_macros $input fakeram7_256x34]
  set list [input_macros $input fakeram7_64x28]
  lassign [input_macros $input fakeram_32x46] flow_west flow_east
  place_memory $link $x [expr {$core_y1 - $link_height}] MY
  set stack_x [expr {$x + $link_width + $channel}]
  set list_y [place_memory $list $stack_x [expr {$core_y1 - $list_height}] R0]
  set flow_y [expr {$list_y - $back_gap - $flow_height}]
  set flow_y [place_memory $flow_west $stack_x $flow_y MY]
  place_memory $flow_east [expr {$stack_x + $list_width - $flow_width}] $flow_y R0
  set x [expr {$x + $group_width + $back_gap}]
}

# bus edge (south) and far edge (north), input 0 to the west in both spans:
# the tile's own pins in the east span, over the arbiter, its feedthrough
# partners in the west span
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_x0 + $die_x1) / 2}]
set gap $::env(BUS_SPLIT_GAP)
set margin $::env(BUS_END_MARGIN)
place_bus [bus_slots {0 1 2 3}] south north M5 M3 \
  [list [expr {$middle + $gap}] [expr {$die_x1 - $margin}]] [list [expr {$die_x0 + $margin}] [expr {$middle - $gap}]]

# ingress managers (west), input 0 to the north
set ingress {}
for {set input 0} {$input < 4} {incr input} {
  lappend ingress "enq_valid\[$input\]"
  for {set bit 0} {$bit < 27} {incr bit} {
    lappend ingress "enq_data\[[expr {27 * $input + $bit}]\]"
  }
  lappend ingress "enq_ready\[$input\]" "deq_ready\[$input\]" "deq_valid\[$input\]"
  for {set bit 0} {$bit < 26} {incr bit} {
    lappend ingress "deq_data\[[expr {26 * $input + $bit}]\]"
  }
}
set ingress_pitch $::env(SIDE_PIN_PITCH)
set ingress_top [expr {$core_y1 - $link_height - ($core_y1 - $link_height - $core_y0 - [llength $ingress] * $ingress_pitch) / 2}]
edge_pins $ingress west M4 $ingress_top [expr {-$ingress_pitch}]

# clock, reset, cell start, configuration and test (east, toward the inner strip)
set control [concat [ports_matching cfg_*] [ports_matching scan_*] test_mode rst_n cell_start]
set half [expr {[llength $control] / 2}]
set control [concat [lrange $control 0 [expr {$half - 1}]] clk [lrange $control $half end]]
set control_pitch $::env(CONTROL_PIN_PITCH)
edge_pins $control east M4 [expr {($core_y0 + $core_y1 - [llength $control] * $control_pitch) / 2}] $control_pitch
