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
  global repair_setup_margin repair_hold_margin
  switch $kind {
    setup {repair_timing -setup -setup_margin $repair_setup_margin -few_cells -skip_cell_moves}
    hold {repair_timing -hold -hold_margin $repair_hold_margin}
    design {repair_design}
    default {utl::error FLW 171 "eco_repair: no repair of kind $kind."}
  }
}

# Apply the edits
# The edit file calls eco_size, eco_buffer and eco_repair; the cells that stand
# are locked, so that only new and resized cells move in legalization.
set eco_count 0
remove_fillers
lassign [layout_state] cells_before nets_before
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
timing_summary eco
set clock_report_file $report_dir/eco_clocks.rpt
source [file join $flow_dir .. scripts clock_report.tcl]
record_usage eco
