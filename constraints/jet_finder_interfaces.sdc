# jet_finder functional port budgets

# Track lanes
set core_edge [at_mean_arrival clk_core]
set track_inputs [get_ports {track0_* track1_*}]
set_input_delay {*}$core_edge -max 425 $track_inputs
set_input_delay {*}$core_edge -min 0 $track_inputs

# Result words
set result_outputs [get_ports {result_data* result_valid}]
set_output_delay {*}$core_edge -max 375 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Pass bus
set pass_inputs [get_ports {pass_in_data* pass_in_valid}]
set_input_delay {*}$core_edge -max 515 $pass_inputs
set_input_delay {*}$core_edge -min 0 $pass_inputs
set pass_outputs [get_ports {pass_out_data* pass_out_valid}]
set_output_delay {*}$core_edge -max 470 $pass_outputs
set_output_delay {*}$core_edge -min 0 $pass_outputs

# AHB-Lite
set fabric_edge [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_edge -max 800 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_edge -max 800 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Reset pins
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_edge 0 [get_ports rst_fab_n]

# Bound the reset pins instead of timing them to one edge. Each pin is asserted asynchronously and released
# through a two-stage synchronizer in its own domain, so it only has to settle within one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
