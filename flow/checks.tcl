source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set faults {}
set report [open $::env(REPORTS_DIR)/checks.rpt w]

# every endpoint is timed
check_setup -unconstrained_endpoints -verbose > $::env(REPORTS_DIR)/check_setup.rpt
set unconstrained [exec cat $::env(REPORTS_DIR)/check_setup.rpt]
if {[regexp {There (is|are) ([0-9]+) unconstrained} $unconstrained -> verb count]} {
  lappend faults "$count unconstrained endpoints"
}

# every object that the constraints name exists
set sdc [exec cat $::env(SDC_FILE)]
foreach {query kind patterns} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells) (\{[^\}]*\}|[^\]\s]+)\]} $sdc] {
  foreach pattern [string trim $patterns "{}"] {
    if {[llength [get_$kind -quiet $pattern]] == 0} {
      lappend faults "constraint names no $kind '$pattern'"
    }
  }
}

# macros: fixed, inside the core, flipped at most, on the row grid, apart
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "macro $name off the row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each net's grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend faults "$open_supplies supply pins unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply grid $net: $message"
  }
}

foreach fault $faults {
  puts $report "FAIL $fault"
}
puts $report "[llength $faults] faults"
close $report
puts "checks: [llength $faults] faults"
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}
