source $::env(FLOW_DIR)/pins.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# memories: two columns along the east edge, since four 42 um link RAMs do not
# fit one; each column holds a group per input at its north and south ends, the
# link RAM outermost, then the list RAM, then the two flow RAMs facing each
# other across a pin channel that opens into the gap between the groups; the
# outer column's pins face the inner column's backs across the column channel
lassign [macro_size fakeram7_256x34] link_width link_height
lassign [macro_size fakeram_32x46] flow_width flow_height
lassign [macro_size fakeram7_64x28] list_width list_height
set channel $::env(PIN_CHANNEL)
set back_gap $::env(MACRO_BACK_GAP)
set outer_x [expr {$core_x1 - $list_width}]
set inner_x [expr {$outer_x - $channel - $list_width}]
foreach {input column end} [list 0 $inner_x north 1 $inner_x south 2 $outer_x north 3 $outer_x south] {
  set link [input_macros $input fakeram7_256x34]
  set list [input_macros $input fakeram7_64x28]
  lassign [input_macros $input fakeram_32x46] flow_west flow_east
  if {$end eq "north"} {
    set link_y [place_memory $link $column [expr {$core_y1 - $link_height}] R0 down]
    set list_y [place_memory $list $column [expr {$link_y - $back_gap - $list_height}] R0 down]
    set flow_y [place_memory $flow_west $column [expr {$list_y - $back_gap - $flow_height}] MY down]
  } else {
    set link_y [place_memory $link $column [expr {$core_y0 + $::row_height}] R0 up]
    set list_y [place_memory $list $column [expr {$link_y + $link_height + $back_gap}] R0 up]
    set flow_y [place_memory $flow_west $column [expr {$list_y + $list_height + $back_gap}] MY up]
  }
  place_memory $flow_east [expr {$column + $list_width - $flow_width}] $flow_y R0
}

# bus edge (west) and far edge (east), input 0 to the south in both spans, as
# on the arbiter's edges: the tile's own pins in the north span, over the
# arbiter, its feedthrough partners in the south span
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_y0 + $die_y1) / 2}]
set gap $::env(BUS_SPLIT_GAP)
set margin $::env(BUS_END_MARGIN)
place_bus [bus_slots {0 1 2 3}] west east M6 M4 \
  [list [expr {$middle + $gap}] [expr {$die_y1 - $margin}]] [list [expr {$die_y0 + $margin}] [expr {$middle - $gap}]]

# ingress managers (south), input 0 to the west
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
set logic_middle [expr {($core_x0 + $inner_x) / 2}]
edge_pins $ingress south M3 [expr {$logic_middle - [llength $ingress] * $ingress_pitch / 2}] $ingress_pitch

# clock, reset, cell start, configuration and test (north, toward the inner strip)
set control [concat [ports_matching cfg_*] [ports_matching scan_*] test_mode rst_n cell_start]
set half [expr {[llength $control] / 2}]
set control [concat [lrange $control 0 [expr {$half - 1}]] clk [lrange $control $half end]]
set control_pitch $::env(CONTROL_PIN_PITCH)
edge_pins $control north M3 [expr {$logic_middle - [llength $control] * $control_pitch / 2}] $control_pitch
