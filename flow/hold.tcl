source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/11_eco.odb
read_corner_constraints ff
extract_routed $::env(RESULTS_DIR)/12_hold_start.spef
read_routed_constraints $::env(RESULTS_DIR)/12_hold_start.spef

# Hold buffers that the routed layout no longer needs. The repairs after the
# tree and on the global route pad on estimated wires, and what changed since
# (routing, the port registers' balance, the setup repair) leaves many of
# their paths with slack to spare: in tile W of run skew-9, 963 of 1,487
# hold buffers each read 8 ps or more of hold at FF with their own delay
# taken off. In each group of hold buffers that drive one another, the one
# with the most slack left without it goes, if that is at least
# HOLD_RECOVERY_MARGIN; buffers at a port or a memory pin stay. Two rounds,
# each routed and extracted again; the repair below puts back what a path
# then lacks.
proc hold_group {parent name} {
  while {[dict get $parent $name] ne $name} {
    set name [dict get $parent $name]
  }
  return $name
}
proc hold_buffer_recovery {round} {
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
      dict set buffers [$inst getName] $inst
    }
  }
  # groups: hold buffers joined by a net that one drives and another loads
  set parent [dict create]
  foreach name [dict keys $buffers] {
    dict set parent $name $name
  }
  set free [dict create]
  dict for {name inst} $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set keep [expr {$input eq "NULL" || $output eq "NULL"}]
    if {!$keep && ([llength [$input getBTerms]] || [llength [$output getBTerms]])} {
      set keep 1
    }
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set keep 1
        }
        set other [[$iterm getInst] getName]
        if {$other ne $name && [dict exists $buffers $other]} {
          dict set parent [hold_group $parent $other] [hold_group $parent $name]
        }
      }
    }
    if {!$keep} {
      dict set free $name 1
    }
  }
  # the slack that each free buffer leaves without its own delay
  set best [dict create]
  foreach name [dict keys $free] {
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    set slack [get_property $y slack_min]
    if {$slack eq "" || [string is alpha $slack]} {
      continue
    }
    set delay 0
    foreach edge {rise fall} {
      set from [get_property $a arrival_min_$edge]
      set to [get_property $y arrival_min_$edge]
      if {$from ne "" && $to ne "" && ![string is alpha $from] && ![string is alpha $to]} {
        set delay [expr {max($delay, $to - $from)}]
      }
    }
    set left [expr {$slack - $delay}]
    if {$left < $::env(HOLD_RECOVERY_MARGIN)} {
      continue
    }
    set group [hold_group $parent $name]
    if {![dict exists $best $group] || [lindex [dict get $best $group] 1] < $left} {
      dict set best $group [list $name $left]
    }
  }
  set names [lmap {group pick} $best { lindex $pick 0 }]
  puts "hold buffer recovery, round $round: [dict size $buffers] hold buffers, [dict size $free] free, [llength $names] removed"
  if {![llength $names]} {
    return 0
  }
  # the nets around each buffer, whose wires go; the loads keep their pins
  set loads {}
  foreach name $names {
    set inst [dict get $buffers $name]
    foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
  }
  remove_buffers {*}[lmap name $names { get_cells $name }]
  foreach iterm $loads {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -verbose 0
  extract_routed $::env(RESULTS_DIR)/12_hold_start.spef
  read_routed_constraints $::env(RESULTS_DIR)/12_hold_start.spef
  return [llength $names]
}
set recovered 0
for {set round 1} {$round <= 2} {incr round} {
  incr recovered [hold_buffer_recovery $round]
}
puts "hold buffer recovery: $recovered hold buffers removed"

# hold repair on extracted wires
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
hold_output_drivers 1
hook routed_hold
hold_output_drivers 0
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_route -output_drc $::env(REPORTS_DIR)/12_hold_drc.rpt -verbose 1
save_stage 12_hold

extract_routed $::env(RESULTS_DIR)/12_hold.spef
read_routed_constraints $::env(RESULTS_DIR)/12_hold.spef
report_stage 12_hold
