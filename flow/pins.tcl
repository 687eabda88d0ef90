# pins and macros placed by position, shared by the level floorplans

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# one pin on a die edge; offset runs along the edge from its west or south end
proc edge_pin {port edge layer offset} {
  lassign [die_box] x0 y0 x1 y1
  switch $edge {
    south { set location [list $offset $y0] }
    north { set location [list $offset $y1] }
    west { set location [list $x0 $offset] }
    east { set location [list $x1 $offset] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# ports whose names fit a pattern, in bit order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# a row of pins from start, pitch apart
proc edge_pins {ports edge layer start pitch} {
  set offset $start
  foreach port $ports {
    edge_pin $port $edge $layer $offset
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# memories of one input, found by master and by the input's instance name
proc input_macros {input master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp {g_input\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && $index == $input} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# macros sit on the site and row grid, never above the given corner
proc place_memory {inst x y orientation} {
  set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
  set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
