# jet_finder scan port budgets

# Split the chains by clock
set fabric_chains {14 15}
set core_scan_inputs {}
set core_scan_outputs {}
set fabric_scan_inputs {}
set fabric_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $fabric_chains} {
        lappend fabric_scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend fabric_scan_outputs [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
    }
}

# Apply the tester budgets
foreach {clock inputs outputs} [list clk_core $core_scan_inputs $core_scan_outputs \
                                      clk_fab $fabric_scan_inputs $fabric_scan_outputs] {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max 3000 $inputs
    set_input_delay {*}$edge -min 0 $inputs
    set_output_delay {*}$edge -max 3000 $outputs
    set_output_delay {*}$edge -min 0 $outputs
}
