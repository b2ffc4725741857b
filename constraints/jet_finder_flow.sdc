# jet_finder constraints for synthesis and place and route

set here [file dirname [info script]]

# Clocks at speed
set core_period 833
set fabric_period 2000
source [file join $here jet_finder_clocks.sdc]

# Port budgets
# The reset pins keep the hold and removal checks that the functional mode takes off. In shift the tester
# releases each reset at the mean clock arrival and sign-off checks removal at the reset synchronizers against
# that edge. A hold check from a port does not depend on the period, so the flow repairs it here against the
# functional clocks.
source /opt/signoff/sdc.tcl
source [file join $here jet_finder_interfaces.sdc]
source [file join $here jet_finder_scan.sdc]

# Time the reset pins' paths to register inputs over the shift period. They run only through the reset
# synchronizers' test-mode bypass, which the tester drives in shift. In func test_mode is held low, which cuts
# them, and the functional mode's timing finds no such path. The recovery and removal checks at the
# synchronizers keep the one-period bound.
set_max_delay 10000 -from [get_ports {rst_core_n rst_fab_n}] -through [get_nets {u_core_reset.bypass u_fab_reset.bypass}]

# Test inputs with their shift budgets, against both clocks since they reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3000 $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $test_inputs
set_input_delay {*}[at_mean_arrival clk_fab] -max 3000 -add_delay $test_inputs
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 -add_delay $test_inputs

# Time the test inputs and the scan ports over the 10 ns shift period. They change only in test, where both
# clocks run at the shift rate, so their 3 ns budgets leave 7 ns inside the block. The hold checks stay at the
# launching edge, so that the flow repairs the shift paths.
set_max_delay 10000 -from [get_ports {scan_en test_mode scan_in*}]
set_max_delay 10000 -to [get_ports scan_out*]

# Crossings
source [file join $here jet_finder_crossings.sdc]
