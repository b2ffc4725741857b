# Hand-off views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend_settings.tcl
set_propagated_clock [all_clocks]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Write the netlist without physical cells
write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/$design.v

# Write the abstract
# Every layer is obstructed over the whole die here; the hand-off's abstract
# opens the signal pins and the space between the upper straps afterwards.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
