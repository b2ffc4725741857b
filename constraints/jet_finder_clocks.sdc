# jet_finder clocks and electrical environment

# Create the clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]

# Add clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# Set the port driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
