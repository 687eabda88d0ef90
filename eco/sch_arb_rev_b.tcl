source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BASE_DB)
read_constraints 1
set block [ord::get_db_block]
set db [ord::get_db]

# Revision B: an output matched in the previous cell time needs two credits.
# The eligibility register loads enable and count >= 1 at a cell start, so the
# revised term is the base's, cleared when the cell start, the output's match
# bit and a count of exactly one meet:
#   kill_n = ~(cell_start_q & match_valid[o] & count[0] & ~count[7:1])
#   D' = D & kill_n
# Every register here is a scan flop with QN alone, and QN is the complement
# of the register's value.

# the QN pin of the one register whose name starts with the given name; the
# database may keep a backslash before each bracket
proc register_output {prefix} {
  set pattern "^[string map {\[ {\\?\[} \] {\\?\]} . {\.} $ {\$}} $prefix]"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $prefix"
  }
  return [[lindex $found 0] findITerm QN]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $net
  return $net
}

proc join_net {iterm net} {
  $iterm connect $net
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# a spare gate of an output, freed of its tie
proc spare {output kind} {
  set inst [[ord::get_db_block] findInst spare_${output}_$kind]
  if {$inst eq "NULL"} {
    error "no spare spare_${output}_$kind"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  lappend ::used $inst
  return $inst
}

# every start cell stays where it is; fillers give way to the new cells
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "fillers removed: $fillers"
set start_cells [$block getInsts]
global_route -start_incremental

set added {}
set touched {}
set used {}
set start_not [register_output {cell_start_q$}]
lassign [[$start_not getInst] getLocation] start_x start_y
for {set output 0} {$output < 16} {incr output} {
  set register [[register_output "eligible\[$output\]"] getInst]
  lassign [$register getLocation] x y
  set data [$register findITerm D]
  set base_term [$data getNet]

  # The match register drives an output port with little setup to spare, so
  # a buffer beside it carries its value to the new gate.
  set match_register_not [register_output "match_valid\[$output\]"]
  lassign [[$match_register_not getInst] getLocation] match_x match_y
  set match_not [new_net eco_${output}_match_not]
  set gate [new_cell BUFx2_ASAP7_75t_L eco_${output}_match_tap $match_x $match_y]
  join_net [$gate findITerm A] [$match_register_not getNet]
  join_net [$gate findITerm Y] $match_not
  set count_not {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend count_not [register_output "g_credit\[$output\].u_credit.count\[$bit\]"]
  }

  # The cell start register feeds every output's new gate, across the
  # arbiter, so each output takes it through a buffer of its own beside it.
  set start_tap [new_net eco_${output}_start_not]
  set gate [new_cell BUFx2_ASAP7_75t_L eco_${output}_start_tap $start_x $start_y]
  join_net [$gate findITerm A] [$start_not getNet]
  join_net [$gate findITerm Y] $start_tap

  # count[0] & cell_start_q & match_valid
  set start_match [new_net eco_${output}_start_match]
  set gate [new_cell NOR3x1_ASAP7_75t_L eco_${output}_start_match_nor $x $y]
  join_net [$gate findITerm A] [[lindex $count_not 0] getNet]
  join_net [$gate findITerm B] $start_tap
  join_net [$gate findITerm C] $match_not
  join_net [$gate findITerm Y] $start_match

  # ~count[4:1] and ~count[7:5]
  set low_zero [new_net eco_${output}_low_zero]
  set gate [new_cell AND4x1_ASAP7_75t_L eco_${output}_low_zero_and $x $y]
  foreach pin {A B C D} bit {1 2 3 4} {
    join_net [$gate findITerm $pin] [[lindex $count_not $bit] getNet]
  }
  join_net [$gate findITerm Y] $low_zero
  set high_zero [new_net eco_${output}_high_zero]
  set gate [new_cell AND3x1_ASAP7_75t_L eco_${output}_high_zero_and $x $y]
  foreach pin {A B C} bit {5 6 7} {
    join_net [$gate findITerm $pin] [[lindex $count_not $bit] getNet]
  }
  join_net [$gate findITerm Y] $high_zero

  set kill_n [new_net eco_${output}_kill_n]
  set gate [new_cell NAND3x1_ASAP7_75t_L eco_${output}_kill_nand $x $y]
  join_net [$gate findITerm A] $start_match
  join_net [$gate findITerm B] $low_zero
  join_net [$gate findITerm C] $high_zero
  join_net [$gate findITerm Y] $kill_n

  # the spare AND2 beside the register takes the base term and the kill
  set gate [spare $output and2x2_4]
  set revised [new_net eco_${output}_eligible_next]
  $data disconnect
  join_net [$gate findITerm A] $base_term
  join_net [$gate findITerm B] $kill_n
  join_net [$gate findITerm Y] $revised
  join_net $data $revised
}
puts "cells added: [llength $added], spares used: [llength $used]"

# only the new cells move into place
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# the touched nets are routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/13_fill_drc.rpt -verbose 1

filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/13_fill_drc.rpt
save_stage 13_fill
write_verilog $::env(RESULTS_DIR)/13_fill.v

extract_routed $::env(RESULTS_DIR)/13_fill.spef
report_stage 13_fill
