source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/12_hold.odb
read_corner_constraints ss
extract_routed $::env(RESULTS_DIR)/13_fill_start.spef
read_routed_constraints $::env(RESULTS_DIR)/13_fill_start.spef
set block [ord::get_db_block]

# Hold at SS, which the hold stage at FF does not see. Port paths into
# registers clocked late behind a gate read their least hold at SS (+4.4 ps
# in the arbiter of run clean-8, behind request 9's clock gate). An endpoint
# below SLOW_HOLD_MARGIN first takes a slower cell for the buffer that drives
# it alone, one step of SLOW_HOLD_MENU at a time while its setup at SS keeps
# SLOW_HOLD_SETUP_MARGIN; an endpoint with no such buffer gets a hold cell.
proc slack_of {pin kind} {
  set worst ""
  foreach mode {func shift} {
    set_mode $mode
    set slack [get_property [get_pins $pin] $kind]
    if {$slack ne "" && ![string is alpha $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slow_hold_endpoints {} {
  set ends {}
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(SLOW_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend ends [get_full_name $pin]
    }
  }
  return [lsort -unique $ends]
}

set menu [split $::env(SLOW_HOLD_MENU) ,]
set swapped {}
set padded {}
for {set round 1} {$round <= [llength $menu]} {incr round} {
  set ends [slow_hold_endpoints]
  set steps 0
  foreach end $ends {
    set net [get_nets -of_objects [get_pins $end]]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    set driver [$block findInst [get_full_name [get_cells -of_objects [lindex $drivers 0]]]]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    set step [lsearch -exact $menu $master]
    if {$step < 0 || $step == [llength $menu] - 1} {
      continue
    }
    set name [$driver getName]
    replace_cell [get_cells $name] [get_lib_cells [lindex $menu [expr {$step + 1}]]]
    set setup [slack_of $end slack_max]
    if {$setup ne "" && $setup < $::env(SLOW_HOLD_SETUP_MARGIN)} {
      replace_cell [get_cells $name] [get_lib_cells $master]
      continue
    }
    lappend swapped $name
    incr steps
  }
  puts "hold at SS, round $round: [llength $ends] endpoints below $::env(SLOW_HOLD_MARGIN) ps, $steps cells slower"
  if {!$steps} {
    break
  }
}

set ends [slow_hold_endpoints]
set left {}
foreach end $ends {
  set cell_name hold_slow_[llength $padded]
  insert_buffer -buffer_cell $::env(SLOW_HOLD_CELL) -load_pins [get_pins $end] \
    -buffer_name $cell_name -net_name ${cell_name}_net
  set setup [slack_of $end slack_max]
  if {$setup ne "" && $setup < $::env(SLOW_HOLD_SETUP_MARGIN)} {
    remove_buffers [get_cells $cell_name]
    lappend left $end
    continue
  }
  lappend padded $cell_name
}
set swapped [lsort -unique $swapped]
puts "hold at SS: [llength $swapped] cells made slower, [llength $padded] hold cells added, [llength $left] endpoints left for their setup: [join $left {, }]"

# the changed cells alone are placed, and their nets routed again
set changed [concat $swapped $padded]
if {[llength $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/13_fill_hold_drc.rpt -verbose 1
}

# every gap in the rows is filled; fillers carry only the supply rails
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/13_fill_drc.rpt
save_stage 13_fill
write_verilog $::env(RESULTS_DIR)/13_fill.v
