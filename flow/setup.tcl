# Stage setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procs.tcl

# Read the layout tool's hooks
# The repairs that need the tool's own options stand there, and a stage that
# calls a missing one stops.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  if {![file readable $::env(LAYOUT_HOOKS)]} {
    utl::error FLW 4 "The layout hooks $::env(LAYOUT_HOOKS) cannot be read."
  }
  source $::env(LAYOUT_HOOKS)
}
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# Read the libraries
foreach liberty $liberty_files {
  read_liberty $liberty
}

# Read the design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_verilog $netlist
  link_design $design
}
set block [ord::get_db_block]

# Read the constraints
# Every message while reading stops the stage, so that a constraint that
# matches nothing cannot pass unseen.
tee -variable sdc_messages [list read_sdc $flow_sdc]
set sdc_faults [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_messages]
if {[llength $sdc_faults] > 0} {
  utl::error FLW 2 "The constraints gave [llength $sdc_faults] messages:\n[join $sdc_faults \n]"
}

# Set the wire models
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}
set_dont_use $dont_use_cells

# Set the routing layers once the tracks exist
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
