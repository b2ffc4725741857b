# jet_finder constraints, mode shift

set here [file dirname [info script]]

# Clocks at the tester's shift rate
set core_period 10000
set fabric_period 10000
source [file join $here jet_finder_clocks.sdc]

# Hold the scan enable and the test mode, as the tester does through the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Tester budgets
source /opt/signoff/sdc.tcl
set core_ports [get_ports {track* pass_in* rst_core_n}]
set core_outputs [get_ports {result* pass_out*}]
set fabric_ports [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
foreach {clock inputs outputs} [list clk_core $core_ports $core_outputs clk_fab $fabric_ports $fabric_outputs] {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max 3000 $inputs
    set_input_delay {*}$edge -min 0 $inputs
    set_output_delay {*}$edge -max 3000 $outputs
    set_output_delay {*}$edge -min 0 $outputs
}
source [file join $here jet_finder_scan.sdc]

# Crossings
source [file join $here jet_finder_crossings.sdc]
