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

# signal pins on the strap layers keep clear of the supply straps, which run
# in VDD and VSS pairs from the core's edge
proc strap_clear {layer offset} {
  if {![info exists ::env(${layer}_STRAP_OFFSET)]} {
    return 1
  }
  lassign [core_box] x0 y0
  set origin [expr {$layer eq "M5" ? $x0 : $y0}]
  set width $::env(${layer}_STRAP_WIDTH)
  set low [expr {$::env(${layer}_STRAP_OFFSET) - $width / 2 - $::env(STRAP_PIN_CLEARANCE)}]
  set high [expr {$low + 2 * $width + $::env(${layer}_STRAP_SPACING) + 2 * $::env(STRAP_PIN_CLEARANCE)}]
  if {[info exists ::env(${layer}_STRAP_PITCH)]} {
    set pitch $::env(${layer}_STRAP_PITCH)
  } else {
    set pitch $::env(STRAP_PITCH)
  }
  set position [expr {fmod($offset - $origin - $low + 10 * $pitch, $pitch)}]
  return [expr {$position > $high - $low}]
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

# A memory's pins must lie on the tracks of their layer, or the router finds
# no way into them, so its place steps down (or up) by rows until the pins
# meet the tracks; returns the height at which it stands.
proc place_memory {inst x y orientation {direction down}} {
  set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
  if {$direction eq "down"} {
    set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
  } else {
    set y [expr {ceil($y / $::row_height - 1e-6) * $::row_height}]
  }
  lassign [pin_track_phase [$inst getMaster]] pitch phase
  set step [expr {$direction eq "down" ? -$::row_height : $::row_height}]
  while {1} {
    set offset [expr {fmod([micron $y] - $phase, $pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $pitch}]
    }
    if {$offset == 0} {
      break
    }
    set y [expr {$y + $step}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $y
}

# pitch of the tracks that cross a master's signal pins, and the offset of
# the master's origin at which its pins lie on them, in database units
proc pin_track_phase {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      set layer [$box getTechLayer]
      set grid [[ord::get_db_block] findTrackGrid $layer]
      set tracks [$grid getGridY]
      set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set phase [expr {([lindex $tracks 0] - $center) % $pitch}]
      return [list $pitch $phase]
    }
  }
}

# the bus of a tile, one slot per bit: the tile's own pin, its feedthrough
# partner on the same edge and the far partner on the far edge
proc bus_slots {inputs} {
  set key_width [expr {[llength [ports_matching req_key*]] / [llength [ports_matching req_valid*]]}]
  set slots {}
  foreach input $inputs {
    for {set output 0} {$output < 16} {incr output} {
      set request [expr {16 * $input + $output}]
      lappend slots [list req_valid ft_req_valid_out ft_req_valid_in $request]
      for {set bit 0} {$bit < $key_width} {incr bit} {
        lappend slots [list req_key ft_req_key_out ft_req_key_in [expr {$key_width * $request + $bit}]]
      }
      lappend slots [list gnt_valid ft_gnt_valid_in ft_gnt_valid_out $request]
    }
    lappend slots [list acc_valid ft_acc_valid_out ft_acc_valid_in $input]
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend slots [list acc_output ft_acc_output_out ft_acc_output_in [expr {4 * $input + $bit}]]
    }
  }
  return $slots
}

# tracks of a layer that cross an edge between two offsets, clear of the straps
proc edge_tracks {layer edge low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set positions [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach position $positions {
    set offset [ord::dbu_to_microns $position]
    if {$offset >= $low && $offset <= $high && [strap_clear $layer $offset]} {
      lappend tracks $offset
    }
  }
  return $tracks
}

# count tracks spread evenly over a span
proc spread_tracks {layer edge low high count} {
  set tracks [edge_tracks $layer $edge $low $high]
  if {[llength $tracks] < $count} {
    error "$count pins need more than the [llength $tracks] $layer tracks from $low to $high um"
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $tracks [expr {int(round(double($index) * ([llength $tracks] - 1) / ($count - 1)))}]]
  }
  return $picked
}

proc nearest_track {tracks offset} {
  set index [lsearch -sorted -real -bisect $tracks $offset]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $offset) < abs($best - $offset)} {
    set best $next
  }
  return $best
}

# The own pins take the span of the bus edge that lies over the arbiter, and
# the feedthrough partners the other span, each in bit order, so that the two
# buses part without crossing in the gap in front of the arbiter. Pins
# alternate between the far layer and the other layer; every far partner is on
# the far layer at its own pin's offset, where the next tile's own pin meets it.
proc place_bus {slots bus_edge far_edge far_layer other_layer own_span partner_span} {
  set count [llength $slots]
  set own_tracks [spread_tracks $far_layer $bus_edge {*}$own_span $count]
  set partner_tracks [spread_tracks $far_layer $bus_edge {*}$partner_span $count]
  set other_tracks [edge_tracks $other_layer $bus_edge 0.0 1e6]
  set index 0
  foreach slot $slots own_offset $own_tracks partner_offset $partner_tracks {
    lassign $slot own partner far bit
    if {$index % 2} {
      edge_pin "$own\[$bit\]" $bus_edge $other_layer [nearest_track $other_tracks $own_offset]
      edge_pin "$partner\[$bit\]" $bus_edge $other_layer [nearest_track $other_tracks $partner_offset]
    } else {
      edge_pin "$own\[$bit\]" $bus_edge $far_layer $own_offset
      edge_pin "$partner\[$bit\]" $bus_edge $far_layer $partner_offset
    }
    edge_pin "$far\[$bit\]" $far_edge $far_layer $own_offset
    incr index
  }
}

# a row of pins alternating between two layers, the second of which may carry
# straps; returns the offset after the last pin, and places nothing when
# place is 0, which gives the span that the row will take
proc alternating_pins {ports edge layers start pitch {place 1}} {
  set offset $start
  set turn 0
  foreach port $ports {
    set layer [lindex $layers $turn]
    while {![strap_clear $layer $offset]} {
      set offset [expr {$offset + $pitch / 2}]
    }
    if {$place} {
      edge_pin $port $edge $layer $offset
    }
    set offset [expr {$offset + $pitch}]
    set turn [expr {1 - $turn}]
  }
  return $offset
}
