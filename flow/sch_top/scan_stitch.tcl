source $::env(FLOW_DIR)/setup.tcl
load_stage 5_global_place

# the top keeps one chain on clk and one on hclk, after the partitions'
# ten; chains never cross clock domains
set block [ord::get_db_block]
set chain_of [dict create clk 10 hclk 11]

# the clock port behind a clock pin, through the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# flops by domain, grouped by the net on their clock pin as in the
# partitions, the groups in a serpentine of their centres over bands of rows
# and each group's flops in a serpentine of their own
set band [micron $::env(SCAN_BAND)]
set groups [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict set groups $port [[[$inst findITerm CLK] getNet] getName] [list]
  dict lappend members_of [[[$inst findITerm CLK] getNet] getName] [list $row [expr {$row % 2 ? -$x : $x}] $inst $x $y]
}
set flops [dict create clk {} hclk {}]
foreach port {clk hclk} {
  set order {}
  foreach clock [dict keys [dict get $groups $port]] {
    set members [dict get $members_of $clock]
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
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    set ordered [concat $ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members_of [lindex $group 2]]]]]
  }
  dict set flops $port $ordered
}

# the buffer master of the other output ports
set port_buffer ""
foreach iterm [[[$block findBTerm {xbar_sel[0]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [[$iterm getInst] getMaster]
  }
}

set report [open $::env(REPORTS_DIR)/6_scan_chains.rpt w]
dict for {port chain} $chain_of {
  set members [dict get $flops $port]

  # a chain must not end on a synchronizer's first stage, whose output
  # then leaves the domain through the scan port; the database escapes the
  # brackets of a flattened register's name
  set last [string map {\\ {}} [[lindex $members end 2] getName]]
  if {[string match {*u_sync_*.stage\[0\]*} $last]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]

  # the scan input was read by nothing, so it has no port buffer yet either
  if {[llength [$previous getITerms]] == 0} {
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set pin [[lindex [$scan_in getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  }

  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the scan output was tied low, so it has no port buffer yet: the tie goes
  # and the chain ends in a buffer like those of the other outputs, at the pin
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts $report "chain $chain ($port): [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report

report_stage 6_stitch
save_stage 6_stitch
write_verilog $::env(RESULTS_DIR)/6_stitch.v
