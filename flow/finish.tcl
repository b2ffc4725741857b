# Finishing

set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
check_tree_constraints finish

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies, antennas and routing
foreach net $supply_nets {
  check_power_grid -net $net -error_file $report_dir/finish_grid_$net.rpt
}
set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
drt::check_drc -output_file $report_dir/finish_drc.rpt
set violations [drc_count $report_dir/finish_drc.rpt]
puts "Finishing: $violations DRC violations, $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 140 "The finished layout has $violations DRC and $antennas antenna violations."
}

# Write the layout
# Both are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Report the timing on extracted wires
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_constraints_on_wires finish
timing_summary finish
tee -quiet -file $report_dir/finish_paths.rpt {report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 1}
set clock_report_file $report_dir/finish_clocks.rpt
source [file join $flow_dir .. scripts clock_report.tcl]
report_design_area
record_usage finish
