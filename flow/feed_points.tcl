# Sign-off feed points

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/procs.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Find the strap centres of each net
set core [$block getCoreArea]
set die [$block getDieArea]
foreach net $supply_nets {
  set centres {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    utl::error FLW 195 "The design has no supply pin $net."
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set strap_bottom [microns [$box yMin]]
        set strap_top [microns [$box yMax]]
      }
    }
  }
  if {[llength $centres] == 0} {
    utl::error FLW 199 "$net has no supply pin on $supply_pin_layer."
  }
  set straps($net) [lsort -real $centres]
}

# Tell whether a pad lies wholly on the core
set half_pad [expr {$bump_pad / 2.0}]
proc fits {low high centre} {
  global half_pad
  return [expr {$centre - $half_pad >= [microns $low] - 1e-6 && $centre + $half_pad <= [microns $high] + 1e-6}]
}

# Lay the pads out as a checkerboard
# VDD and VSS pads alternate every half pitch in x and y, so that each net has
# a pad every pitch. The rows stand symmetric about the die's middle, VDD just
# south of it; the VDD columns start at the westmost VDD strap that holds a
# pad, and each VSS column takes the VSS strap nearest half a pitch east of a
# VDD column.
set half_pitch [expr {$bump_pitch / 2.0}]
set middle [expr {[microns [$die yMax]] / 2.0}]
set steps [expr {int(ceil([microns [$die xMax]] / $bump_pitch)) + 1}]
set first_column ""
foreach x $straps(VDD) {
  if {[fits [$core xMin] [$core xMax] $x]} {
    set first_column $x
    break
  }
}
if {$first_column eq ""} {
  utl::error FLW 196 "No VDD strap holds a pad on the core."
}
foreach net {VDD VSS} row_offset [list [expr {-$half_pitch / 2.0}] [expr {$half_pitch / 2.0}]] \
    column_offset [list 0.0 $half_pitch] {
  set rows($net) {}
  set columns($net) {}
  for {set step -$steps} {$step <= $steps} {incr step} {
    set y [expr {$middle + $row_offset + $step * $bump_pitch}]
    if {[fits [$core yMin] [$core yMax] $y]} {
      lappend rows($net) $y
    }
    set wanted [expr {$first_column + $column_offset + $step * $bump_pitch}]
    if {$wanted < [lindex $straps($net) 0] - $half_pitch / 2.0 || $wanted > [lindex $straps($net) end] + $half_pitch / 2.0} {
      continue
    }
    set nearest [lindex [lsort -real -index 1 [lmap strap $straps($net) {list $strap [expr {abs($strap - $wanted)}]}]] 0 0]
    if {abs($nearest - $wanted) > $half_pitch / 2.0} {
      utl::error FLW 197 "No $net strap lies near x = [format %.3f $wanted] um."
    }
    if {[fits [$core xMin] [$core xMax] $nearest]} {
      lappend columns($net) $nearest
    }
  }
}

# List the points under each pad along its strap
set lines {}
foreach net {VDD VSS} {
  set points {}
  set pads 0
  foreach y $rows($net) {
    foreach x $columns($net) {
      incr pads
      foreach offset $bump_points {
        set point_y [expr {$y + $offset}]
        if {$point_y < $strap_bottom || $point_y > $strap_top} {
          utl::error FLW 198 "The $net point at y = [format %.3f $point_y] um lies off the straps."
        }
        lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $point_y]
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "Feed points: $net, $pads pads of $bump_pad um every $bump_pitch um, [llength $points] points."
}
set channel [open $::env(OUTPUT_FEED) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
