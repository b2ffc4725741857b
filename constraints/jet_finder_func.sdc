# jet_finder constraints, mode func

set here [file dirname [info script]]

# Clocks at speed
set core_period 833
set fabric_period 2000
source [file join $here jet_finder_clocks.sdc]

# Hold the test inputs low, as the system does in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold scan_in too. With scan_en low the first register of each chain loads its D input, so scan_in has no effect,
# but the timer still times the scan input arc of each register under scan_en = 0.
set_case_analysis 0 [get_ports scan_in*]

# Port budgets
source /opt/signoff/sdc.tcl
source [file join $here jet_finder_interfaces.sdc]
source [file join $here jet_finder_scan.sdc]

# Leave the reset pins without a hold check. Their release is resynchronized, and their assertion is asynchronous.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# Leave scan_out untimed in func. It shows the last register of each chain, which only the tester reads, in shift.
set_false_path -to [get_ports scan_out*]

# Crossings
source [file join $here jet_finder_crossings.sdc]
