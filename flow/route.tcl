# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
check_tree_constraints route

# Set the layer adjustments
# They are set here alone, so that placement never sees the reduced capacity.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record the tracks that obstructions take, for the channel report
# That route skips every net, and the limit is kept by later routes, so the
# real route lifts it again.
source [file join $flow_dir .. scripts channel_usage.tcl]
record_blocked_tracks

# Route globally and stop on overflow
# The router accepts a few tracks over the adjusted capacity without an error,
# so its final congestion report is read here.
tee -variable global_log [list global_route -congestion_report_file $report_dir/route_congestion.rpt \
  -skip_large_fanout_nets 1000000 -critical_nets_percentage $route_critical_nets_percentage -verbose]
set overflow [gcell_overflow $global_log]
if {$overflow > 0} {
  utl::error FLW 130 "Global routing left $overflow tracks of overflow; see $report_dir/route_congestion.rpt."
}

# Repair the timing on the global routes
estimate_parasitics -global_routing
read_constraints_on_wires "global route"
timing_summary global_route
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_setup_failing $repair_setup_margin
repair_hold $repair_hold_margin route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary global_route_repaired

# Report the usage of the channel between the SRAM rows
report_channel_usage $report_dir/route_channel.rpt $report_dir/route_gcells.txt

# Repair the antennas
# The kit's technology LEF states no antenna rules and has no diode cell, so
# the check finds nothing and a repair could only bridge in metal.
set antennas [check_antennas -report_file $report_dir/route_antennas_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -verbose 1
set violations [drc_count $report_dir/route_drc.rpt]

# Repair hold on the routed wires
# The repair on global routes pads only the ends that miss the margin, so the
# ends that detailed routing and extraction take below it are mended here, on
# extracted parasitics, with the delay cells freed as before.
if {$violations == 0 && $routed_hold_repair} {
  if {[info commands repair_hold_routed] eq ""} {
    utl::error FLW 132 "The routed hold repair is asked for, and no layout hook offers it."
  }
  unset_dont_use $hold_cells
  repair_hold_routed $repair_hold_margin $repair_setup_margin $extraction_rules $route_bottom_layer \
    $route_top_layer $route_iterations
  set_dont_use $hold_cells
  drt::check_drc -output_file $report_dir/route_drc.rpt
  set violations [drc_count $report_dir/route_drc.rpt]
}
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "Routing: $violations router DRC violations, $antennas antenna violations."

write_db $::env(OUTPUT_DB)

# Report the timing on extracted wires
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_constraints_on_wires route
timing_summary route
set clock_report_file $report_dir/route_clocks.rpt
source [file join $flow_dir .. scripts clock_report.tcl]
record_usage route
if {$violations > 0} {
  utl::error FLW 131 "Detailed routing left $violations violations; see $report_dir/route_drc.rpt."
}
