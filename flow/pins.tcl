# Pin placement

source [file join [file dirname [info script]] setup.tcl]

# Silence the note for each pin that moves onto its track
suppress_message PPL 70

set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# List the ports of each edge in order
proc edge_ports {groups} {
  set names {}
  foreach group $groups {
    lappend names {*}[port_bits $group]
  }
  return $names
}

# Spread positions evenly over an edge, each on a track
proc track_positions {count low high tracks} {
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set pitch [expr {($high - $low) / double($count)}]
  set positions {}
  set previous -1
  for {set k 0} {$k < $count} {incr k} {
    set wanted [dbu [expr {$low + ($k + 0.5) * $pitch}]]
    set track [expr {$origin + round(double($wanted - $origin) / $step) * $step}]
    if {$track <= $previous} {
      utl::error FLW 21 "$count pins do not fit on the tracks between $low and $high um."
    }
    lappend positions [microns $track]
    set previous $track
  }
  return $positions
}

# Place the pins of one edge
proc place_edge {edge names positions layer} {
  global die
  foreach name $names position $positions {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [microns [$die xMax]] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [microns [$die yMax]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts "Pins: [llength $names] on the $edge edge, $layer."
}

set horizontal_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridY]
set vertical_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
set core_west [expr {[microns [$core xMin]] + $pin_corner_margin}]
set core_east [expr {[microns [$core xMax]] - $pin_corner_margin}]
set core_south [expr {[microns [$core yMin]] + $pin_corner_margin}]
set core_north [expr {[microns [$core yMax]] - $pin_corner_margin}]

# Place the side edges
foreach edge {west east} {
  set names [edge_ports [set pins_$edge]]
  set positions [track_positions [llength $names] $core_south $core_north $horizontal_tracks]
  place_edge $edge $names $positions $pin_layer_horizontal
}

# Place the pass bus
# Each output bit takes the x of its input bit, so that the bus runs straight.
set south_names [edge_ports $pins_south]
set north_names [edge_ports $pins_north]
if {[llength $south_names] != [llength $north_names]} {
  utl::error FLW 22 "The pass bus has [llength $south_names] inputs and [llength $north_names] outputs."
}
set positions [track_positions [llength $south_names] $core_west $core_east $vertical_tracks]
place_edge south $south_names $positions $pin_layer_vertical
place_edge north $north_names $positions $pin_layer_vertical

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 23 "Ports without a place: [join $unplaced {, }]"
}

# Check the pass bus alignment
foreach south $south_names north $north_names {
  set south_box [[$block findBTerm $south] getBBox]
  set north_box [[$block findBTerm $north] getBBox]
  if {[$south_box xCenter] != [$north_box xCenter]} {
    utl::error FLW 24 "$north stands at x [microns [$north_box xCenter]], not above $south at [microns [$south_box xCenter]]."
  }
}

write_db $::env(OUTPUT_DB)
