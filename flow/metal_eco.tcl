# Metal-only change on the spare cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
# The stage's name heads its reports: the trial's, or the hold change's
set metal_stage metal_eco
if {[info exists ::env(METAL_STAGE)] && $::env(METAL_STAGE) ne ""} {
  set metal_stage $::env(METAL_STAGE)
}
check_tree_constraints $metal_stage

# Note each cell's master and place, and each net's pins
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# Move one pin to a net, which a new output may create
# The spares and their tie nets are marked dont-touch, so the marks are taken
# off the cell and the nets that it leaves or joins.
proc metal_move {cell pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 180 "No cell $cell."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 181 "No pin $pin on $cell."
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  return [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
}

# Connect a spare's pin
proc metal_connect {cell pin net_name} {
  if {![string match ${::spare_prefix}* $cell]} {
    utl::error FLW 182 "metal_connect: $cell is no spare."
  }
  set old [metal_move $cell $pin $net_name]
  lappend ::metal_spares $cell
  puts "Metal ECO: $cell/$pin from $old to $net_name."
}

# Move an input of a standing cell to the new logic
proc metal_endpoint {cell pin net_name} {
  if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
    utl::error FLW 183 "metal_endpoint: no net $net_name for $cell/$pin."
  }
  set old [metal_move $cell $pin $net_name]
  lappend ::metal_endpoints "$cell/$pin"
  puts "Metal ECO: $cell/$pin from $old to $net_name."
}

# Time the layout before the change
set spef [file rootname $::env(OUTPUT_DB)]_before.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_constraints_on_wires ${metal_stage}_before
timing_summary ${metal_stage}_before

# Apply the edits
set metal_spares {}
set metal_endpoints {}
lassign [layout_state] cells_before nets_before
global_route -start_incremental
source $::env(METAL_EDITS)
set metal_spares [lsort -unique $metal_spares]

# Check that no cell was added, removed, resized or moved
lassign [layout_state] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  utl::error FLW 184 "The edits changed [llength $changed_cells] cells, such as [lindex $changed_cells 0]."
}

# Clear the wires of every net whose pins changed
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name]} {
    lappend touched $name
  }
}
set cleared 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Metal ECO: [llength $metal_spares] spares used, [llength $metal_endpoints] inputs moved, [llength $touched] nets touched, $cleared wires cleared."
global_route -end_incremental

# Route the change
# Antennas are mended by jumpers alone, since a diode would be a new cell.
detailed_route -output_drc $report_dir/${metal_stage}_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $report_dir/${metal_stage}_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/${metal_stage}_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $report_dir/${metal_stage}_antennas.rpt]
}
set violations [drc_count $report_dir/${metal_stage}_drc.rpt]

# Check the base layers once more, and the routing
lassign [layout_state] cells_routed nets_routed
if {$cells_routed ne $cells_before} {
  utl::error FLW 185 "Routing changed the cells of the layout."
}
check_placement -verbose
drt::check_drc -output_file $report_dir/${metal_stage}_check_drc.rpt
incr violations [drc_count $report_dir/${metal_stage}_check_drc.rpt]
puts "Metal ECO: $violations DRC violations, $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 186 "The changed layout has $violations DRC and $antennas antenna violations."
}

# Write the layout before extraction
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Report the timing on extracted wires
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_constraints_on_wires $metal_stage
timing_summary $metal_stage

# Report the paths through the spares and into each moved input
set report [open $report_dir/${metal_stage}_paths.rpt w]
foreach endpoint $metal_endpoints {
  foreach {scene delay} {ss max ff min} {
    lassign [slack_figures $scene $delay [list -to [get_pins $endpoint]]] worst
    set line [format "%-50s %-3s %-4s %8.1f ps" $endpoint $scene $delay $worst]
    puts $report $line
    puts "Metal ECO: $line"
  }
}
foreach spare $metal_spares {
  set master [[[$block findInst $spare] getMaster] getName]
  if {[string match SDFH* $master]} {
    foreach {scene delay} {ss max ff min} {
      lassign [slack_figures $scene $delay [list -to [get_pins $spare/D]]] worst
      set line [format "%-50s %-3s %-4s %8.1f ps" $spare/D $scene $delay $worst]
      puts $report $line
      puts "Metal ECO: $line"
    }
  }
}
close $report
set lines [list "spares used           [llength $metal_spares]" \
  "inputs moved          [llength $metal_endpoints]" \
  "nets rerouted         [llength $touched]" \
  "cells added, removed, resized or moved   0" \
  "DRC violations        $violations" \
  "antenna violations    $antennas"]
set channel [open $report_dir/${metal_stage}.rpt w]
puts $channel [join $lines \n]
close $channel
puts "Metal ECO:\n[join $lines \n]"
record_usage $metal_stage
