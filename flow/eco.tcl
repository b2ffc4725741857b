# Engineering change on the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
check_tree_constraints eco

# Time the layout before the change
# Sign-off's own parasitics, one file a corner, are read when given; else the
# routed layout is extracted here.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach {scene spef} $::env(ECO_SPEF) {
    read_spef -corner $scene $spef
  }
} else {
  set spef [file rootname $::env(OUTPUT_DB)]_before.spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
}
read_constraints_on_wires eco_before
timing_summary eco_before

# Note each cell's master and place, and each net's pins
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Size one cell
# A resized cell may move in legalization.
proc eco_size {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set new_master [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 170 "eco_size: no cell $name or no master $master."
  }
  $inst swapMaster $new_master
  $inst setPlacementStatus PLACED
  puts "ECO: $name is now $master."
}

# Put a buffer or a delay cell in front of load pins of one net
proc eco_buffer {pins master} {
  global eco_count
  incr eco_count
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $master -buffer_name eco_$eco_count -net_name eco_net_$eco_count
  puts "ECO: $master in front of [join $pins {, }]."
}

# Repair what is left with the timer
proc eco_repair {kind} {
  global repair_setup_margin eco_hold_margin

  # Take out the fill first, since the repair places its cells only on free
  # sites; the rows are filled again after routing. Locked fill stays, so it
  # is unlocked.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      $inst setPlacementStatus PLACED
    }
  }
  remove_fillers
  switch $kind {
    setup {repair_setup_failing $repair_setup_margin 1}
    hold {repair_hold $eco_hold_margin eco}
    design {repair_design}
    default {utl::error FLW 171 "eco_repair: no repair of kind $kind."}
  }
}

# Add one cell of a functional patch
proc eco_cell {name master} {
  global eco_new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 173 "eco_cell: no master $master."
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 174 "eco_cell: a cell $name stands already."
  }
  odb::dbInst_create [ord::get_db_block] $lib_master $name
  lappend eco_new_cells $name
}

# Connect a pin of a new cell to a net, which a new output may create
proc eco_connect {cell pin net_name {kind existing}} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      utl::error FLW 175 "eco_connect: no net $net_name for $cell/$pin."
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 176 "eco_connect: no pin $pin on $cell."
  }
  $iterm connect $net
}

# Move an input of a standing cell to the new logic
proc eco_endpoint {cell pin net_name} {
  global eco_freed_nets
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 177 "eco_endpoint: no cell $cell or no net $net_name."
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} {
    lappend eco_freed_nets [$old_net getName]
  }
  lappend ::eco_endpoints "$cell/$pin"
  puts "ECO: $cell/$pin moved to $net_name."
}

# Remove the gates that nothing reads any more
# Registers, clock gates, macros and the cells of ports stay; a gate goes only
# when none of its outputs has a load left.
proc eco_sweep {} {
  global eco_freed_nets eco_removed_cells
  set block [ord::get_db_block]
  set work $eco_freed_nets
  while {[llength $work] > 0} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
      }
      set read 0
      foreach iterm [$inst getITerms] {
        set output_net [$iterm getNet]
        if {[$iterm isOutputSignal] && $output_net ne "NULL" && [$output_net getName] ne $name} {
          foreach other [$output_net getITerms] {
            if {![$other isOutputSignal]} {
              set read 1
            }
          }
        }
      }
      if {$read} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
          lappend inputs [$input_net getName]
        }
      }
      lappend eco_removed_cells "[$inst getName] [$master getName]"
      puts "ECO: removed [$inst getName] ([$master getName]), which nothing reads."
      odb::dbInst_destroy $inst
      lappend work {*}$inputs
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "ECO: [llength $eco_removed_cells] cells removed."
}

# Put each new cell at the centre of the cells it connects
# Cells that connect only to other new cells take their places from those in
# later passes. The place then moves to the nearest fill cell, because the
# centre can fall on a macro or a full stretch of row, where legalization would
# take the cell far away.
proc eco_place {} {
  global eco_new_cells
  set block [ord::get_db_block]
  set fill_places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      set box [$inst getBBox]
      lappend fill_places [list [$box xMin] [$box yMin]]
    }
  }
  set placed [dict create]
  for {set pass 0} {$pass < 8 && [dict size $placed] < [llength $eco_new_cells]} {incr pass} {
    foreach name $eco_new_cells {
      if {[dict exists $placed $name]} {
        continue
      }
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_name eq $name} {
            continue
          }
          if {[lsearch -exact $eco_new_cells $other_name] >= 0 && ![dict exists $placed $other_name]} {
            continue
          }
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set nearest {}
      set best_distance inf
      foreach place $fill_places {
        lassign $place fill_x fill_y
        set distance [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set nearest $place
        }
      }
      if {$nearest ne ""} {
        lassign $nearest x y
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $name [list $x $y]
      puts "ECO: $name ([[$inst getMaster] getName]) placed first at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um."
    }
  }
  if {[dict size $placed] < [llength $eco_new_cells]} {
    utl::error FLW 178 "eco_place: [expr {[llength $eco_new_cells] - [dict size $placed]}] new cells have no placed neighbour."
  }
}

# Apply the edits
# The edit file calls eco_size, eco_buffer and eco_repair, or the cell, connect,
# endpoint, sweep and place steps of a functional patch. The cells that stand
# are locked, so that only new and resized cells move in legalization.
set eco_count 0
set eco_new_cells {}
set eco_freed_nets {}
set eco_removed_cells {}
set eco_endpoints {}
lassign [layout_state] cells_before nets_before
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)

# Clear the fill around every cell that may move
# The fill elsewhere stays as it was, and the gaps are filled again after
# routing.
set fill_window_x [expr {round($eco_fill_window_um * [$block getDbUnitsPerMicron])}]
set fill_window_y [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $fill_window_x}] [expr {[$box yMin] - $fill_window_y}] \
      [expr {[$box xMax] + $fill_window_x}] [expr {[$box yMax] + $fill_window_y}]]
  }
}
set fill_removed {}
foreach filler [$block getInsts] {
  if {![[$filler getMaster] isFiller]} {
    continue
  }
  set box [$filler getBBox]
  foreach window $windows {
    lassign $window xl yl xh yh
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      lappend fill_removed [$filler getName]
      odb::dbInst_destroy $filler
      break
    }
  }
}
puts "ECO: [llength $fill_removed] fill cells cleared around [llength $windows] cells that may move."

# Legalize the cells that may move, then free the others again
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Clear the wires of every net whose pins changed or moved
lassign [layout_state] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [dict size $touched] nets touched, $cleared wires cleared."
global_route -end_incremental

# Route the change
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
}
set violations [drc_count $report_dir/eco_drc.rpt]

# Fill and check
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net $supply_nets {
  check_power_grid -net $net -error_file $report_dir/eco_grid_$net.rpt
}
drt::check_drc -output_file $report_dir/eco_check_drc.rpt
incr violations [drc_count $report_dir/eco_check_drc.rpt]
puts "ECO: $violations DRC violations, $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 172 "The changed layout has $violations DRC and $antennas antenna violations."
}

# Write the layout before extraction
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Report the timing on extracted wires
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_constraints_on_wires eco
timing_summary eco

# Report the setup and hold paths into each moved input
if {[llength $eco_endpoints] > 0} {
  set report [open $report_dir/eco_endpoints.rpt w]
  foreach endpoint $eco_endpoints {
    foreach {scene delay} {ss max ff min} {
      lassign [slack_figures $scene $delay [list -to [get_pins $endpoint]]] worst
      set line [format "%-45s %-3s %-4s %8.1f ps" $endpoint $scene $delay $worst]
      puts $report $line
      puts "ECO: $line"
    }
  }
  close $report
}
set clock_report_file $report_dir/eco_clocks.rpt
source [file join $flow_dir .. scripts clock_report.tcl]
record_usage eco
