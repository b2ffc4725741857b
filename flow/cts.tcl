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

# Clock the input registers ahead of the others
# Each leaf's registers behind the inputs move to a buffer of their own, hung
# on the net some levels above the leaf, and the emptied leaf buffers go.
proc remove_loadless_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set inst "NULL"
      if {$input ne "NULL" && [llength [$input getBTerms]] == 0} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
          }
        }
      }
    }
  }
  return $removed
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return NULL
      }
      return [[$driver findITerm A] getNet]
    }
  }
  return NULL
}

set early_registers [dict create]
foreach name $early_clock_inputs {
  set ports [get_ports -quiet "$name $name\[*\]"]
  if {[llength $ports] == 0} {
    utl::error FLW 120 "No input port matches $name."
  }
  set queue [lmap port $ports {[$block findBTerm [get_full_name $port]] getNet}]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![string match ICG* [[$inst getMaster] getName]]} {
          dict set early_registers [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set early_groups [dict create]
foreach inst [dict values $early_registers] {
  dict lappend early_groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set old_leaves {}
set early_buffers {}
set early_lower_nets [dict create]
dict for {leaf_name insts} $early_groups {
  set upper [$block findNet $leaf_name]
  for {set level 0} {$level < $early_clock_levels_ahead} {incr level} {
    set lower $upper
    set upper [tree_parent $upper]
    if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
      utl::error FLW 121 "The leaf $leaf_name has fewer than $early_clock_levels_ahead buffer levels above it."
    }
  }
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_leaves [[$iterm getInst] getName]
    }
  }

  # Hang the registers on the upper net behind a buffer sized to their count
  set pins {}
  set x 0
  set y 0
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $insts]
  set buffer [expr {$count <= 8 ? "BUFx4f_ASAP7_75t_L" : ($count <= 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L")}]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer -buffer_name early_clock -net_name early_clock
  set new_net [[[lindex $insts 0] findITerm CLK] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set new_buffer [$iterm getInst]
      $new_buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $new_buffer setPlacementStatus PLACED
      lappend early_buffers [$new_buffer getName]
      dict set early_lower_nets [$new_buffer getName] [$lower getName]
    }
  }
}
set removed [remove_loadless_buffers [lsort -unique $old_leaves]]
puts "Clock tree: [dict size $early_registers] registers behind [join $early_clock_inputs {, }] on\
  [llength $early_buffers] buffers of their own, $early_clock_levels_ahead levels above their leaves;\
  $removed emptied tree buffers removed."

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

# Stitch each chain again, leaf by leaf
# A scan input fed from a flop on another leaf sees the skew between the two
# leaves, and at FF most such paths needed hold buffers; on one leaf they
# needed almost none. Each chain keeps its flops and their order within each
# leaf, and the leaves follow in the order in which the chain first reached them.
proc scan_successor {net} {
  global spare_prefix
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && ![string match ${spare_prefix}* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}


proc leaf_arrival {inst} {
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
  tee -quiet -variable text [list report_arrival -scene ff -digits 3 $pin]
  if {![regexp {\(clk_\w+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 124 "No rising clock arrival at [get_full_name $pin]."
  }
  return $late
}

estimate_parasitics -placement
set leaf_changes_before 0
set leaf_changes_after 0
set scan_buffers {}
set chain_lines {}
set instance_count [llength [$block getInsts]]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  set flops {}
  set net [$in_port getNet]
  while {[set scan_input [scan_successor $net]] ne ""} {
    set inst [$scan_input getInst]
    if {[llength $flops] > $instance_count} {
      utl::error FLW 117 "Scan chain $index does not end."
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 118 "Scan chain $index reaches no flop from $scan_in_port\[$index\]."
  }

  # Group the flops by leaf
  set groups [dict create]
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr leaf_changes_before
    }
    set previous $leaf
    dict lappend groups $leaf $inst
  }

  # Put each run of neighbouring leaves in falling order of clock arrival
  # A scan path from a later leaf into an earlier one has hold to spare, the
  # other way round it needs hold cells. The runs are short, so that the
  # chain still follows its band.
  set leaves [dict keys $groups]
  set ordered {}
  for {set first 0} {$first < [llength $leaves]} {incr first $scan_leaf_window} {
    set run {}
    foreach leaf [lrange $leaves $first [expr {$first + $scan_leaf_window - 1}]] {
      lappend run [list $leaf [leaf_arrival [lindex [dict get $groups $leaf] 0]]]
    }
    foreach item [lsort -real -decreasing -index 1 $run] {
      lappend ordered {*}[dict get $groups [lindex $item 0]]
    }
  }
  incr leaf_changes_after [expr {[dict size $groups] - 1}]

  # Connect the scan inputs in the new order
  set net [$in_port getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_buffers [[$iterm getInst] getName]
      }
    }
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Drive the scan output from the new last flop
  set old_last [lindex $flops end]
  set new_last [lindex $ordered end]
  if {$old_last ne $new_last} {
    set old_net [[$old_last findITerm QN] getNet]
    set out_net [$out_port getNet]
    if {$out_net eq $old_net} {
      $out_port disconnect
      $out_port connect $net
    } else {
      # Follow the buffers and inverters that drive the port alone back to the net that they share with
      # the old flop's own loads, and move the first of them to the new flop. A repair may have buffered
      # the old flop's fanout and the port together, and those cells must keep their loads.
      set tail_input NULL
      set step $out_net
      for {set depth 0} {$depth < 16 && $step ne $old_net} {incr depth} {
        if {[llength [$step getITerms]] + [llength [$step getBTerms]] > 2} {
          break
        }
        set driver [net_driver $step]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          utl::error FLW 119 "The driver of $scan_out_port\[$index\] is not found behind [$old_last getName]."
        }
        set tail_input [$driver findITerm A]
        set step [$tail_input getNet]
      }

      # Count the shared inverters between the old flop and that net
      set inverted 0
      set shared $step
      for {set depth 0} {$depth < 16 && $shared ne $old_net} {incr depth} {
        set driver [net_driver $shared]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          break
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        set shared [[$driver findITerm A] getNet]
      }
      if {$shared ne $old_net} {
        utl::error FLW 119 "The driver of $scan_out_port\[$index\] is not found behind [$old_last getName]."
      }
      if {$inverted} {
        utl::error FLW 124 "$scan_out_port\[$index\] shares an odd number of inverters with the loads of [$old_last getName]."
      }
      if {$tail_input eq "NULL"} {
        $out_port disconnect
        $out_port connect $net
      } else {
        $tail_input disconnect
        $tail_input connect $net
      }
    }
  }
  lappend chain_lines [format "chain %2d  %5d flops  %4d leaves" $index [llength $ordered] [dict size $groups]]
}
set removed [remove_loadless_buffers [lsort -unique $scan_buffers]]
set chain_report [open $report_dir/cts_scan_leaves.rpt w]
puts $chain_report [join $chain_lines \n]
puts $chain_report "leaf changes along the chains: $leaf_changes_before before, $leaf_changes_after after"
close $chain_report
puts "Clock tree: chains stitched again by leaf, $leaf_changes_before leaf changes now $leaf_changes_after,\
  $removed scan buffers removed."

# Read the constraints against the tree
# The port budgets count from the mean clock arrival at the registers, found
# only once the tree stands and its wires have parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_on_wires tree
timing_summary cts_tree

# Check the lead of the early registers at each corner
# Sign-off measures a port register's midway arrival against the mean of all
# registers; the lead must stay inside its bound with room for extraction.
proc midway_arrival {scene pin} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_\w+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 122 "No rising clock arrival at [get_full_name $pin] in scene $scene."
  }
  return [expr {($early + $late) / 2}]
}

# Measure the leads, each early register's and the worst of each group
proc measure_leads {} {
  global early_registers lead_lines worst_lead group_leads
  set block [ord::get_db_block]
  set lead_lines {}
  set worst_lead 0.0
  set group_leads [dict create]
  foreach scene [expr {[dict size $early_registers] > 0 ? {ss ff} : {}}] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
        set sum [expr {$sum + [midway_arrival $scene $pin]}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]
    set leads {}
    dict for {name inst} $early_registers {
      set lead [expr {$mean - [midway_arrival $scene [get_pins "[string map {\\ {}} $name]/CLK"]]}]
      lappend leads $lead
      if {$scene eq "ss"} {
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [[$iterm getInst] getName]
            if {![dict exists $group_leads $buffer] || [dict get $group_leads $buffer] < $lead} {
              dict set group_leads $buffer $lead
            }
          }
        }
      }
    }
    set worst_lead [expr {max($worst_lead, [tcl::mathfunc::max {*}$leads])}]
    lappend lead_lines [format "%s: mean midway arrival %.1f ps; early registers lead it by %.1f to %.1f ps, %.1f on average" \
      $scene $mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
  }
}
measure_leads

# Hang a group that leads by more than its bound one level lower
# The lead is the delay of the tree levels that the group skips, which is
# larger where those levels drive long wires, so one group can lead the others
# by 10 ps or more.
set lowered 0
dict for {buffer lead} $group_leads {
  if {$lead > $early_clock_group_lead && [dict exists $early_lower_nets $buffer]} {
    set lower_net [$block findNet [dict get $early_lower_nets $buffer]]
    if {$lower_net ne "NULL"} {
      set input [[$block findInst $buffer] findITerm A]
      $input disconnect
      $input connect $lower_net
      puts [format "Clock tree: %s led by %.1f ps at SS, now one level lower on %s." $buffer $lead [$lower_net getName]]
      incr lowered
    }
  }
}
if {$lowered > 0} {
  estimate_parasitics -placement
  measure_leads
}
set channel [open $report_dir/cts_early_clocks.rpt w]
puts $channel [join $lead_lines \n]
close $channel
puts "Clock tree: [join $lead_lines {; }]."
if {$worst_lead > $early_clock_max_lead} {
  utl::error FLW 123 [format "An early register leads the mean by %.1f ps, over %.1f ps." $worst_lead $early_clock_max_lead]
}

# Buffer the bare ports
# Sign-off wants a buffer between each port and its logic. An output's buffer
# drives the port alone. The ports get their buffers ahead of the repairs, so
# that hold repair counts their delay, and again after them, since the repairs
# leave some ports on logic.
proc buffer_bare_ports {stage} {
  global block port_buffer_cell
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
      set buffer [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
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
  puts "Clock tree: $bare_ports bare ports buffered $stage the repairs."
}

buffer_bare_ports before
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners
# The first setup pass keeps each cell's threshold voltage and the second
# changes only cells on failing paths, which holds the share of SLVT cells down.
repair_timing -setup -setup_margin $repair_setup_margin -skip_vt_swap
repair_setup_failing $repair_setup_margin
repair_hold $repair_hold_margin cts

buffer_bare_ports after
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
