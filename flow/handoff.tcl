# Hand-off views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend_settings.tcl
set_propagated_clock [all_clocks]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Write the netlist without physical cells
write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/$design.v

# Write the constraints without the port drivers
# The timing views and the top see the block's own input pins, and the top
# drives them with cells of its own.
write_sdc $handoff_dir/${design}_written.sdc
set channel [open $handoff_dir/${design}_written.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 150 "The written constraints set no driving cell, so none was taken out."
}
set channel [open $handoff_dir/$design.sdc w]
puts $channel [join $kept \n]
close $channel
file delete $handoff_dir/${design}_written.sdc
puts "Hand-off: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of $handoff_dir/$design.sdc."

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
