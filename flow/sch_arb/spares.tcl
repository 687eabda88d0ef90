# spare cells for revision B beside each output's eligibility register, which
# feeds the root of its grant tree and holds the term that revision B changes;
# inputs tied low, gates kept by dont_touch.
# The spare flops stay free, since the tree builder stops at a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# general gates, and the gates of revision B's rule: a zero test of
# count[7:1] (AND4, AND3 on the count's QN nets), the meeting of cell start,
# match bit and count[0] (NOR3), and their NAND3
set spare_gates {NAND2x1 NOR2x1 AOI21x1 OAI21x1 AND2x2 OR2x2 INVx1 INVx1 NOR3x1 AND4x1 AND3x1 NAND3x1}

# centroid of the registers whose names start with a prefix
proc register_centroid {prefix} {
  set pattern "^[string map {\[ {\\?\[} \] {\\?\]} . {\.}} $prefix]"
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no register matches $prefix"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc spare_cell {master name low x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

proc spare_tie {name x y} {
  set low [odb::dbNet_create [ord::get_db_block] ${name}_low]
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  return $low
}

# The match register drives an output port with little setup to spare, and
# the cell start register reaches every output. Each output's set therefore
# keeps a buffer beside each of them, so that a revised term loads those
# registers with one buffer pin and no long wire.
lassign [register_centroid cell_start_q] start_x start_y
set start_low [spare_tie spare_start $start_x $start_y]

for {set output 0} {$output < 16} {incr output} {
  lassign [register_centroid "eligible\[$output\]"] x y
  set low [spare_tie spare_${output} $x $y]
  set index 0
  foreach gate $spare_gates {
    spare_cell $gate spare_${output}_[string tolower $gate]_$index $low $x $y
    incr index
  }

  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_${output}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  lassign [register_centroid "match_valid\[$output\]"] match_x match_y
  set match_low [spare_tie spare_${output}_match $match_x $match_y]
  spare_cell BUFx2 spare_${output}_match_tap $match_low $match_x $match_y
  spare_cell BUFx2 spare_${output}_start_tap $start_low $start_x $start_y
}
