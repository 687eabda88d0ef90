# spare cells for revision B beside each output's eligibility register, which
# feeds the root of its grant tree and holds the term that revision B changes;
# inputs tied low, gates kept by dont_touch.
# The spare flops stay free, since the tree builder stops at a dont_touch flop.
set block [ord::get_db_block]
set spare_gates {NAND2x1 NOR2x1 AOI21x1 OAI21x1 AND2x2 OR2x2 INVx1 INVx1}
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

for {set output 0} {$output < 16} {incr output} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp "^eligible\\\\?\\\[$output\\\\?\\\]" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set low [odb::dbNet_create $block spare_${output}_low]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_${output}_tie]
  [$tie findITerm L] connect $low
  set spares [list $tie]
  set index 0
  foreach gate $spare_gates {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${gate}_ASAP7_75t_L] spare_${output}_[string tolower $gate]_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spares $inst
    incr index
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] spare_${output}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable

  foreach inst [concat $spares [list $flop]] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
}
