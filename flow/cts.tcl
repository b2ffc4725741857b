# Clock tree

source [file join [file dirname [info script]] backend_setup.tcl]
check_constraints cts

# Disconnect the SRAM clock pins
# The tree builder would balance the SRAMs with the registers, so they join
# the register tree once it stands, ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 110 "[$inst getName] has no clock on $pin."
    }
    set port [clock_port $iterm]
    if {$port eq ""} {
      utl::error FLW 111 "[$inst getName]/$pin is not clocked from a port."
    }
    lappend sram_clocks [list $iterm $port]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins set aside."

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -balance_levels

# Find the register leaves of each clock
# A leaf qualifies when only buffers stand between it and the clock port, so
# that an SRAM on it sees neither a clock gate nor an inverted edge.
proc buffered_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set port [buffered_port $net]
  if {$port eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $net $port $x $y]
    }
  }
}

# Hang each SRAM clock pin on the tree above the nearest leaf of its clock
set sram_groups [dict create]
foreach item $sram_clocks {
  lassign $item iterm port
  set box [$iterm getBBox]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net leaf_port x y
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 112 "No ungated register leaf of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }

  # Step up the tree from the leaf
  # An SRAM clocked ahead of its registers needs few hold buffers on its
  # inputs, and its read data arrive earlier.
  for {set level 0} {$level < $sram_clock_levels_ahead} {incr level} {
    set driver ""
    foreach driver_pin [$best getITerms] {
      if {[$driver_pin isOutputSignal]} {
        set driver [$driver_pin getInst]
      }
    }
    set parent [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
    if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
      utl::error FLW 114 "The leaf [$best getName] has fewer than $sram_clock_levels_ahead buffer levels above it."
    }
    set best $parent
  }
  $iterm connect $best
  dict lappend sram_groups [list [$best getName] [[$iterm getInst] getName]] \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "Clock tree: %s/%s on %s, %d levels above the leaf %.1f um away." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $sram_clock_levels_ahead [microns $best_distance]]
}

# Give each SRAM a clock buffer beside the upper net's driver
# The buffer keeps the SRAM's pins and wire off the upper net, whose leaves
# would otherwise arrive later; the next legalization moves it to a free site.
if {$sram_clock_levels_ahead > 0 && $sram_clock_buffer ne ""} {
  dict for {group pins} $sram_groups {
    set driver ""
    foreach iterm [[$block findNet [lindex $group 0]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $sram_clock_buffer -buffer_name sram_clock \
      -net_name sram_clock

    # Move the new buffer, the driver of the SRAM's clock net, beside the upper driver
    lassign [split [lindex $pins 0] /] sram_name pin_name
    foreach iterm [[[[$block findInst $sram_name] findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation {*}[$driver getLocation]
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
  }
  puts "Clock tree: [dict size $sram_groups] SRAM clock buffers."
}

# Give every clock a tree
# A clock whose port still drives a register or a clock gate has none; one
# buffer behind the port gives it one.
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  set registers [llength [all_registers -clock $clock -cells]]
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${name}_tree -net_name ${name}_tree
    puts "Clock tree: $name ($registers registers) had $sinks sinks on its port net, now behind a buffer."
  } elseif {$registers <= $small_clock_registers} {
    puts "Clock tree: $name has only $registers registers, and a tree."
  }
}

# Read the constraints against the tree
# The port budgets count from the mean clock arrival at the registers, found
# only once the tree stands and its wires have parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_on_wires tree
timing_summary cts_tree

# Repair setup and hold at both corners
# The first setup pass keeps each cell's threshold voltage and the second
# changes only cells on failing paths, which holds the share of SLVT cells down.
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
repair_timing -setup -setup_margin $repair_setup_margin -few_cells
repair_timing -hold -hold_margin $repair_hold_margin

# Buffer the bare ports
# Sign-off wants a buffer between each port and its logic, and the repairs
# leave some ports on logic. An output's buffer drives the port alone.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set bare_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    set buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
    if {!$buffer || (!$input && [$iterm isInputSignal])} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {$input} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_net
  }
  incr bare_ports
}
puts "Clock tree: $bare_ports bare ports buffered."
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT_DB)

# Report the trees and the timing
set clock_report_file $report_dir/cts_clocks.rpt
source [file join $flow_dir .. scripts clock_report.tcl]
timing_summary cts
tee -quiet -file $report_dir/cts_paths.rpt {report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 1}
record_usage cts
