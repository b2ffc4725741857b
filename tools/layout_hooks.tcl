# Repair hooks of the place and route tool

# Repair setup on the cells of failing paths alone, moving none with keep_places
proc repair_setup_failing {margin {keep_places 0}} {
  set options {}
  if {$keep_places} {
    lappend options -skip_cell_moves
  }
  repair_timing -setup -setup_margin $margin -few_cells {*}$options
}

# Repair hold at the ends that miss the margin alone
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair hold on the routed wires, then route and extract again
# Each round is kept only if it gains; the hold repair inside it pads only
# the ends that miss the margin.
proc repair_hold_routed {hold_margin setup_margin rules bottom_layer top_layer iterations} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only} \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $iterations]
}
