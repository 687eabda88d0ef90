source $::env(FLOW_DIR)/pins.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# each tile's requests, grants and accepts enter at the edge that its bus
# reaches: tile 1 (inputs 4 to 7) from the north and tile 2 (inputs 8 to 11)
# from the east face their arms; tile 0 and tile 3, which pass through them,
# come round the corner band to the west and south edges
proc tile_bus {tile} {
  set key_width [expr {[llength [ports_matching req_key*]] / [llength [ports_matching req_valid*]]}]
  set ports {}
  for {set input [expr {4 * $tile}]} {$input < 4 * $tile + 4} {incr input} {
    for {set output 0} {$output < 16} {incr output} {
      set request [expr {16 * $input + $output}]
      lappend ports "req_valid\[$request\]"
      for {set bit 0} {$bit < $key_width} {incr bit} {
        lappend ports "req_key\[[expr {$key_width * $request + $bit}]\]"
      }
      lappend ports "gnt_valid\[$request\]"
    }
    lappend ports "acc_valid\[$input\]"
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend ports "acc_output\[[expr {4 * $input + $bit}]\]"
    }
  }
  return $ports
}

# the credit, match, clock and control pins sit at the north-east corner,
# toward the notch where the credit ports and the crossbar logic are; every
# row's span is measured first, since the straps it steps past depend on
# where it starts
set pitch $::env(BUS_SLOT_PITCH)
set corner_gap $::env(CORNER_GAP)
set control [concat clk rst_n cell_start [ports_matching cfg_*] [ports_matching scan_*] test_mode]
set east_corner [concat [ports_matching egr_credit*] [ports_matching match_valid*] \
  [ports_matching match_input*] [ports_matching match_prio*]]

proc row_span {ports layers pitch} {
  set spare 1.0
  return [expr {[alternating_pins $ports north $layers 0.0 $pitch 0] + $spare}]
}

set north_corner_start [expr {$core_x1 - $corner_gap - [row_span $control {M3 M5} $pitch]}]
alternating_pins $control north {M3 M5} $north_corner_start $pitch
set east_corner_start [expr {$core_y1 - $corner_gap - [row_span $east_corner {M4 M6} $pitch]}]
alternating_pins $east_corner east {M4 M6} $east_corner_start $pitch

set north_bus [tile_bus 1]
set east_bus [tile_bus 2]
set west_bus [tile_bus 0]
set south_bus [tile_bus 3]
alternating_pins $north_bus north {M3 M5} [expr {$north_corner_start - [row_span $north_bus {M3 M5} $pitch]}] $pitch
alternating_pins $east_bus east {M4 M6} [expr {$east_corner_start - [row_span $east_bus {M4 M6} $pitch]}] $pitch
alternating_pins $west_bus west {M4 M6} [expr {($core_y0 + $core_y1 - [row_span $west_bus {M4 M6} $pitch]) / 2}] $pitch
alternating_pins $south_bus south {M3 M5} [expr {($core_x0 + $core_x1 - [row_span $south_bus {M3 M5} $pitch]) / 2}] $pitch
