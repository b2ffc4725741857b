# Setup endpoints by slack band and path class

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
foreach name {BANDS_SPEF BANDS_REPORT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 190 "The environment variable $name is not set."
  }
}
read_spef $::env(BANDS_SPEF)
read_constraints_on_wires bands

# Name a pin's group: the instance without bit indices or cell suffix
proc group_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set inst [get_full_name [get_property $pin instance]]
  regsub {\$.*$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {[*]} inst
  return $inst
}

# Name a pin's kind as a start or an end of a path
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

# Find the clock arrival at a start's register or SRAM
proc launch_arrival {pin} {
  set inst [get_full_name [get_property $pin instance]]
  foreach name {CLK clk1} {
    set clock_pin [get_pins -quiet "$inst/$name"]
    if {[llength $clock_pin] == 1} {
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  utl::error FLW 191 "No clock pin on $inst."
}

# Collect every failing setup endpoint at SS
set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts "bands: [llength $ends] failing setup endpoints at SS"
set all_slacks {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < 1e20} {
    lappend all_slacks [list [get_full_name $pin] $slack]
  }
}

# Sort the endpoints into bands
set met_counts [dict create "+50 or more" 0 "+20 to +50" 0 "+0 to +20" 0]
set band_counts [dict create met 0 "0 to -20" 0 "-20 to -50" 0 "-50 to -100" 0 "below -100" 0]
set worst Inf
set total 0.0
set classes [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  if {$slack >= -20} {
    dict incr band_counts "0 to -20"
  } elseif {$slack >= -50} {
    dict incr band_counts "-20 to -50"
  } elseif {$slack >= -100} {
    dict incr band_counts "-50 to -100"
  } else {
    dict incr band_counts "below -100"
  }

  # Take the path apart: cells, wires, clock arrivals
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set depth 0
  set wire 0.0
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      incr depth
    }
    set previous $arrival
  }
  set capture_pin [get_property $end endpoint_clock_pin]
  set skew 0.0
  set start_kind [pin_kind $start_pin]
  if {$start_kind ne "port" && $capture_pin ne "NULL" && $capture_pin ne ""} {
    set skew [expr {[get_property $capture_pin arrival_max_rise] - [launch_arrival $start_pin]}]
  }
  set end_kind [pin_kind $end_pin]
  set start_clock [get_full_name [get_property $end startpoint_clock]]
  set end_clock [get_full_name [get_property $end endpoint_clock]]
  if {$start_clock ne $end_clock} {
    set end_kind crossing
  }
  set key [list "$start_kind [group_name $start_pin]" "$end_kind [group_name $end_pin]"]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 Inf 0 0.0 0.0]
  }
  lassign [dict get $classes $key] count class_worst depth_sum wire_sum skew_sum
  dict set classes $key [list [incr count] [expr {min($class_worst, $slack)}] [expr {$depth_sum + $depth}] \
    [expr {$wire_sum + $wire}] [expr {$skew_sum + $skew}]]
}
dict unset band_counts met
set design_worst Inf
foreach item $all_slacks {
  set slack [lindex $item 1]
  set design_worst [expr {min($design_worst, $slack)}]
  if {$slack < 0} {
    continue
  }
  set band [expr {$slack < 20 ? "+0 to +20" : ($slack < 50 ? "+20 to +50" : "+50 or more")}]
  dict incr met_counts $band
}

# Write the report
set lines {}
lappend lines "setup endpoints at SS, clk_core period [get_property [get_clocks clk_core] period] ps"
lappend lines [format "worst %.1f ps, total %.1f ps, %d failing of %d timed" \
  $design_worst $total [llength $ends] [llength $all_slacks]]
lappend lines "" [format "%-14s %9s" "band ps" endpoints]
dict for {band count} [dict merge $met_counts $band_counts] {
  lappend lines [format "%-14s %9d" $band $count]
}
lappend lines "" [format "%-10s %8s %7s %8s %8s  %s" worst endpoints depth "wire ps" "skew ps" "start -> end"]
set rows {}
dict for {key figures} $classes {
  lassign $figures count class_worst depth_sum wire_sum skew_sum
  lappend rows [list $class_worst $count [expr {double($depth_sum) / $count}] [expr {$wire_sum / $count}] \
    [expr {$skew_sum / $count}] [join $key " -> "]]
}
foreach row [lsort -real -index 0 $rows] {
  lappend lines [format "%-10.1f %8d %7.1f %8.1f %8.1f  %s" {*}$row]
}
set report [open $::env(BANDS_REPORT) w]
puts $report [join $lines \n]
close $report
puts "bands: wrote $::env(BANDS_REPORT)"
puts [join [lrange $lines 0 12] \n]
