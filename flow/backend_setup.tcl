# Back-end stage setup

set stage_start [clock milliseconds]
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend_settings.tcl
source $flow_dir/backend_procs.tcl

# Read the fast corner
# Each scene times with its own libraries; cells and pins come from the slow ones read first.
foreach liberty $fast_liberty_files {
  read_liberty $liberty
}
define_scene ss -liberty $liberty_files
define_scene ff -liberty $fast_liberty_files

# Time the built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
