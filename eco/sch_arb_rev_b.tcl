source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BASE_DB)
read_constraints 1
set block [ord::get_db_block]

# Revision B: an output matched in the previous cell time needs two credits.
# The eligibility register loads enable and count >= 1 at a cell start, so the
# revised term is the base's, cleared when the cell start, the output's match
# bit and a count of exactly one meet:
#   kill_n = ~(cell_start_q & match_valid[o] & count[0] & ~count[7:1])
#   D' = D & kill_n
# The change is metal-only: every gate is a spare cell of the base, which
# keeps every instance, fill included, in its place with its master. Every
# register here is a scan flop with QN alone, and QN is the complement of
# the register's value.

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

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $net
  return $net
}

proc join_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

# a spare cell of the base, freed of its tie
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  $inst setDoNotTouch 0
  lappend ::used $name
  return $inst
}

set instances_before [llength [$block getInsts]]
global_route -start_incremental

set touched {}
set used {}
set start_not [[register_output {cell_start_q$}] getNet]
for {set output 0} {$output < 16} {incr output} {
  set data [[[register_output "eligible\[$output\]"] getInst] findITerm D]
  set base_term [$data getNet]
  set match_not [[register_output "match_valid\[$output\]"] getNet]
  set count_not {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend count_not [[register_output "g_credit\[$output\].u_credit.count\[$bit\]"] getNet]
  }

  # the match and cell start registers, through the set's buffers beside them
  set match_tap [new_net eco_${output}_match_not]
  set gate [spare spare_${output}_match_tap]
  join_net [$gate findITerm A] $match_not
  join_net [$gate findITerm Y] $match_tap
  set start_tap [new_net eco_${output}_start_not]
  set gate [spare spare_${output}_start_tap]
  join_net [$gate findITerm A] $start_not
  join_net [$gate findITerm Y] $start_tap

  # count[0] & cell_start_q & match_valid
  set start_match [new_net eco_${output}_start_match]
  set gate [spare spare_${output}_nor3x1_8]
  join_net [$gate findITerm A] [lindex $count_not 0]
  join_net [$gate findITerm B] $start_tap
  join_net [$gate findITerm C] $match_tap
  join_net [$gate findITerm Y] $start_match

  # ~count[4:1] and ~count[7:5]
  set low_zero [new_net eco_${output}_low_zero]
  set gate [spare spare_${output}_and4x1_9]
  foreach pin {A B C D} bit {1 2 3 4} {
    join_net [$gate findITerm $pin] [lindex $count_not $bit]
  }
  join_net [$gate findITerm Y] $low_zero
  set high_zero [new_net eco_${output}_high_zero]
  set gate [spare spare_${output}_and3x1_10]
  foreach pin {A B C} bit {5 6 7} {
    join_net [$gate findITerm $pin] [lindex $count_not $bit]
  }
  join_net [$gate findITerm Y] $high_zero

  set kill_n [new_net eco_${output}_kill_n]
  set gate [spare spare_${output}_nand3x1_11]
  join_net [$gate findITerm A] $start_match
  join_net [$gate findITerm B] $low_zero
  join_net [$gate findITerm C] $high_zero
  join_net [$gate findITerm Y] $kill_n

  # the spare AND2 takes the base term and the kill
  set gate [spare spare_${output}_and2x2_4]
  set revised [new_net eco_${output}_eligible_next]
  join_net [$gate findITerm A] $base_term
  join_net [$gate findITerm B] $kill_n
  join_net [$gate findITerm Y] $revised
  join_net $data $revised
}
set touched [lsort -unique $touched]
puts "spares used: [llength $used], nets touched: [llength $touched]"
if {[llength [$block getInsts]] != $instances_before} {
  error "the instance count changed from $instances_before to [llength [$block getInsts]]"
}

# only the touched nets are routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/13_fill_drc.rpt -verbose 1

global_connect
check_placement
save_stage 13_fill
write_verilog $::env(RESULTS_DIR)/13_fill.v

extract_routed $::env(RESULTS_DIR)/13_fill.spef
report_stage 13_fill
