# jet_finder synthesis

foreach name {PLATFORM_DIR SYNTH_LIBS SYNTH_SRAM_LIB SYNTH_FILE_LIST SYNTH_SDC SYNTH_OUT SYNTH_THREADS} {
    if {![info exists ::env($name)]} {
        error "synthesis: the environment variable $name is not set"
    }
}
set top jet_finder
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
set out $::env(SYNTH_OUT)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first for the units, the SRAM last
puts "synthesis: reading [llength $::env(SYNTH_LIBS)] cell libraries"
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Read the buffer that the constraints name as the port driver, barred from use
read_liberty -dont_use {*_ASAP7_75t_R} $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $::env(SYNTH_SRAM_LIB)

# Keep out the kit's weak cells, latches, scan flops, every flop without a scan twin and all clock
# gates but the LVT ICGx1. Plain flops then map to DFFHQN, which place and route swaps for SDFH.
set clock_gate_cell ICGx1_ASAP7_75t_L
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*}
unset_dont_use $clock_gate_cell

# Read the RTL in the order of the file list
set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
puts "synthesis: [llength $sources] source files"
# Set the level's defines, such as its eta-bin count
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend define_options -define $define
    }
}
puts "synthesis: top $top, defines [expr {[llength $define_options] ? [join $::env(SYNTH_DEFINES)] : "none"}]"
read_rtl -top $top {*}$define_options -blackbox sram_1r1w_128x64 $sources

# Name the reset pins
set_reset_inputs {rst_core_n rst_fab_n}

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate the clock of every register group of four bits or more that shares an enable
# An idle ICGx1 draws about a third of one flop's clock power at TT, so a gate pays from two bits
# that are off half the time; four leaves room for the enable's wire and the extra tree sink. At
# most 24 bits stand behind one gate, the tree's leaf cluster, so that its output needs no tree.
# The test enable is tied low here, and the scan swap puts scan_en on it.
set_clock_gating -cells $clock_gate_cell -min_bits 4 -max_bits 24

# Synthesize
puts "synthesis: building $top"
synthesize -stages $out/stages
write_hints $out/hints

# Report
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -group_path_count 20 -format end > $out/setup_ends.txt
report_checks -path_count 5 > $out/setup_paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt

# Write the netlist and the register record
write_netlist -flat $out/$top.v
write_register_record -flat $out/$top.registers.tsv
puts "synthesis: wrote $out/$top.v"
