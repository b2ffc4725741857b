# Channel usage report

# Record what the obstructions take of each gcell
# The router counts power straps, macro obstructions and pins into a gcell's
# usage. A route with every net skipped leaves only those, so the wires' share
# is the usage of the real route less this.
proc record_blocked_tracks {} {
  global blocked_tracks
  suppress_message GRT 280
  global_route -skip_large_fanout_nets 0
  unsuppress_message GRT 280
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "channel_usage.tcl: the design has no global routing grid"
  }
  array unset blocked_tracks
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer [channel_route_layers] {
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set blocked_tracks([$layer getName],$column,$row) [$grid getUsage $layer $column $row]
      }
    }
  }
}

# List the signal routing layers, M2 to M7
proc channel_route_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
      lappend layers $layer
    }
  }
  return $layers
}

# Find the channel between the SRAM rows
# The south row stands in R0 and the north row is mirrored, so the channel
# runs from the top of the south row to the bottom of the north row. Returns
# the channel's box and the SRAM boxes.
proc find_channel {} {
  set south_top ""
  set north_bottom ""
  set west ""
  set east ""
  set sram_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
      set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
    }
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
  }
  if {$south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top} {
    error "channel_usage.tcl: no channel between a south and a north row of SRAMs"
  }
  return [list [list $west $south_top $east $north_bottom] $sram_boxes]
}

# Sort a net by kind
# A net counts as the first kind that fits: clock, pass bus, SRAM pin, sliced
# register, other.
proc net_kind {net slice_kind} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set kinds {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend kinds sram_pin
    } elseif {[dict exists $slice_kind [$inst getName]]} {
      lappend kinds [dict get $slice_kind [$inst getName]]
    }
  }
  foreach kind {pass_bus sram_pin slice_register} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  return other
}

# Report the channel's usage by layer and write the gcell map
proc report_channel_usage {report_file map_file} {
  global blocked_tracks route_layer_adjustments
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [array size blocked_tracks] == 0} {
    error "channel_usage.tcl: run record_blocked_tracks, then the global route, before the report"
  }
  lassign [find_channel] channel sram_boxes
  lassign $channel west south_top east north_bottom
  set layers [channel_route_layers]
  array set adjustment $route_layer_adjustments

  # List the gcells whose centre lies in the channel
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  set columns [expr {[llength $grid_x] - 1}]
  set rows [expr {[llength $grid_y] - 1}]
  set channel_cells {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {([lindex $grid_x $column] + [lindex $grid_x [expr {$column + 1}]]) / 2}]
    if {$x < $west || $x > $east} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2}]
      if {$y >= $south_top && $y <= $north_bottom} {
        lappend channel_cells [list $column $row]
      }
    }
  }
  if {[llength $channel_cells] == 0} {
    error "channel_usage.tcl: no gcell lies in the channel"
  }

  # Sum the tracks of each layer
  # Free tracks are those that the obstructions leave; the router aims at the
  # free tracks less the layer's adjustment.
  set dbu [$block getDbUnitsPerMicron]
  set channel_file [open $report_file w]
  puts $channel_file [format "Channel between the SRAM rows: x %.3f to %.3f um, y %.3f to %.3f um, %d gcells" \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
    [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}] [llength $channel_cells]]
  puts $channel_file "Tracks summed over the channel's gcells. Wires are the usage of the global route less the"
  puts $channel_file "obstructions (power straps, macro obstructions and pins); the aim is the free tracks less the"
  puts $channel_file "layer adjustment, and the last two columns count gcells whose wires reach 90% and 100% of it."
  puts $channel_file ""
  puts $channel_file [format "%-6s %-4s %9s %9s %9s %9s %8s %8s %9s %9s" layer dir tracks blocked free wires \
    "of free" "of aim" ">= 90%" ">= 100%"]
  foreach layer $layers {
    set name [$layer getName]
    set share [expr {[info exists adjustment($name)] ? 1.0 - $adjustment($name) : 1.0}]
    set tracks 0
    set blocked 0
    set wires 0
    set near_full 0
    set full 0
    foreach cell $channel_cells {
      lassign $cell column row
      set cell_tracks [$grid getCapacity $layer $column $row]
      set cell_blocked [expr {min($blocked_tracks($name,$column,$row), $cell_tracks)}]
      set cell_wires [expr {max([$grid getUsage $layer $column $row] - $blocked_tracks($name,$column,$row), 0)}]
      set tracks [expr {$tracks + $cell_tracks}]
      set blocked [expr {$blocked + $cell_blocked}]
      set wires [expr {$wires + $cell_wires}]
      set aim [expr {($cell_tracks - $cell_blocked) * $share}]
      if {$cell_wires > 0 && $cell_wires >= 0.9 * $aim} {
        incr near_full
      }
      if {$cell_wires > 0 && $cell_wires >= $aim} {
        incr full
      }
    }
    set free [expr {$tracks - $blocked}]
    puts $channel_file [format "%-6s %-4s %9.0f %9.0f %9.0f %9.0f %7.1f%% %7.1f%% %9d %9d" $name \
      [string index [string tolower [$layer getDirection]] 0] $tracks $blocked $free $wires \
      [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}] \
      [expr {$free > 0 ? 100.0 * $wires / ($free * $share) : 0.0}] $near_full $full]
  }

  # Count each kind's guide gcells in the channel by layer
  set slice_kind [dict create]
  foreach register [slice_registers] {
    lassign $register group bank bit inst
    dict set slice_kind [$inst getName] [expr {$group in {stage1_q stage2_q} ? "pass_bus" : "slice_register"}]
  }
  set cell_area [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
  set guide_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set kind ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set width [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
      set height [expr {min([$box yMax], $north_bottom) - max([$box yMin], $south_top)}]
      if {$width <= 0 || $height <= 0} {
        continue
      }
      if {$kind eq ""} {
        set kind [net_kind $net $slice_kind]
      }
      dict set guide_cells $kind [[$guide getLayer] getName] [expr {$width * $height / $cell_area + \
        ([dict exists $guide_cells $kind [[$guide getLayer] getName]] ? \
        [dict get $guide_cells $kind [[$guide getLayer] getName]] : 0)}]
    }
  }
  puts $channel_file ""
  puts $channel_file "Guide gcells in the channel by net kind (a net's route guides, which also cover its pins' access)"
  set header [format "%-15s" kind]
  foreach layer $layers {
    append header [format " %8s" [$layer getName]]
  }
  puts $channel_file $header
  foreach kind {clock pass_bus sram_pin slice_register other} {
    set line [format "%-15s" $kind]
    foreach layer $layers {
      set cells 0
      if {[dict exists $guide_cells $kind [$layer getName]]} {
        set cells [dict get $guide_cells $kind [$layer getName]]
      }
      append line [format " %8.0f" $cells]
    }
    puts $channel_file $line
  }
  close $channel_file

  # Write the tracks of every gcell for the congestion picture
  set map [open $map_file w]
  puts $map "die [[$block getDieArea] xMax] [[$block getDieArea] yMax] $dbu"
  puts $map "channel $channel"
  foreach box $sram_boxes {
    puts $map "sram $box"
  }
  puts $map "layers [lmap layer $layers {$layer getName}]"
  puts $map "shares [lmap layer $layers {expr {[info exists adjustment([$layer getName])] ? \
    1.0 - $adjustment([$layer getName]) : 1.0}}]"
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set line "gcell [lindex $grid_x $column] [lindex $grid_y $row]"
      append line " [lindex $grid_x [expr {$column + 1}]] [lindex $grid_y [expr {$row + 1}]]"
      foreach layer $layers {
        set name [$layer getName]
        append line " [$grid getCapacity $layer $column $row] $blocked_tracks($name,$column,$row)"
        append line " [$grid getUsage $layer $column $row]"
      }
      puts $map $line
    }
  }
  close $map
  puts "Channel usage: [llength $channel_cells] gcells, see $report_file."
}
