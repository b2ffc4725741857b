# Hand-off constraints of one mode

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set output_sdc $::env(OUTPUT_SDC)

# Write the mode's constraints without the port drivers
# The constraints are those that sign-off reads for the mode, with each port
# budget written against the reference pin that this layout gives it. The
# timing views and the top see the block's own input pins, and the top drives
# them with cells of its own.
set written_sdc [file rootname $output_sdc]_written.sdc
write_sdc $written_sdc
set channel [open $written_sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 150 "The written constraints set no driving cell, so none was taken out."
}
set channel [open $output_sdc w]
puts $channel [join $kept \n]
close $channel
file delete $written_sdc
puts "Hand-off: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of $output_sdc."
