source $::env(FLOW_DIR)/setup.tcl
load_stage 5_global_place

# Chains by clock and location: the scan flops are grouped by the net on
# their clock pin (a clock gate's output, or the clock itself), the groups
# follow each other in a serpentine of their centres over bands of rows from
# the south edge, each group's flops in a serpentine of their own, and the
# whole is cut into equal chains. Stitched by location alone, three links in
# four joined flops behind different gates, whose clocks stand up to 30 ps
# apart after the tree, and half of those needed hold buffers in shift.
set block [ord::get_db_block]
set band [micron $::env(SCAN_BAND)]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $row $key $inst $x $y]
}
set order {}
dict for {clock members} $groups {
  set x_sum 0
  set y_sum 0
  foreach member $members {
    incr x_sum [lindex $member 3]
    incr y_sum [lindex $member 4]
  }
  set x [expr {$x_sum / [llength $members]}]
  set row [expr {$y_sum / [llength $members] / $band}]
  lappend order [list $row [expr {$row % 2 ? -$x : $x}] $clock]
}
set flops {}
foreach group [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  set members [dict get $groups [lindex $group 2]]
  set flops [concat $flops [lsort -integer -index 0 [lsort -integer -index 1 $members]]]
}

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
set report [open $::env(REPORTS_DIR)/6_scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # the chain is turned to end at the flop nearest its scan output, which in
  # functional mode is a port path with the bus budget; the one long hop that
  # this leaves in the middle of the chain is timed at the shift period only
  set pin_box [$scan_out getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest 0
  set best -1
  set index 0
  foreach member $members {
    lassign [[lindex $member 2] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set members [concat [lrange $members [expr {$nearest + 1}] end] [lrange $members 0 $nearest]]
  set previous [$scan_in getNet]
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties the scan output low until the chain takes it over
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set crossings 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    set before [[[[lindex $members [expr {$index - 1}] 2] findITerm CLK] getNet] getName]
    if {[[[[lindex $members $index 2] findITerm CLK] getNet] getName] ne $before} {
      incr crossings
    }
  }
  puts $report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\], $crossings links between clock nets"
}
close $report

report_stage 6_stitch
save_stage 6_stitch
write_verilog $::env(RESULTS_DIR)/6_stitch.v
