# jet_finder clock crossings

# Bound the crossings between clk_core and clk_fab instead of timing them to one edge. The clocks are asynchronous,
# and every crossing is a handshake of held data or a counter snapshot behind a two-stage synchronizer, so each
# path only has to settle within one core period before the receiving side samples it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Leave the crossings without a hold check. The synchronizers take the data only after the request is seen,
# and the sender holds it until the acknowledge returns.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
