# Placement and repair

source [file join [file dirname [info script]] setup.tcl]
check_constraints place

# Repair the design at SS
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair the setup timing at SS
# The first pass keeps each cell's threshold voltage and the second changes
# only cells on failing paths, which holds the share of SLVT cells down.
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_setup_failing $setup_margin
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)

# Count the cells
set counts [dict create cells 0 flops 0 slvt 0 physical 0]
set cell_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set total_area [expr {$total_area + [master_area $master]}]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    dict incr counts flops
  }
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
set core [$block getCoreArea]
set utilization [expr {100.0 * $total_area / ([microns [$core dx]] * [microns [$core dy]])}]

# Measure the scan enable tree
set enable_buffers 0
set enable_fanout 0
set queue [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}

# Group the setup slack by unit
# A unit is a top-level instance; the copies in a generate block count as one.
set units [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    continue
  }
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set unit ports
  } else {
    set path [split [lindex [split $name /] 0] .]
    set unit [expr {[llength $path] == 1 ? "top" : [lindex $path 0]}]
    if {[string match g_* $unit] && [llength $path] > 2} {
      append unit .[lindex $path 1]
    }
    regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list Inf 0.0 0 0]
  }
  lassign [dict get $units $unit] worst total failing count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  dict set units $unit [list $worst $total $failing [incr count]]
}
set design_worst Inf
set design_total 0.0
dict for {unit figures} $units {
  set design_worst [expr {min($design_worst, [lindex $figures 0])}]
  set design_total [expr {$design_total + [lindex $figures 1]}]
}
tee -quiet -file $report_dir/place_paths.rpt \
  {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -quiet -variable worst_paths {report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary}

# Estimate the static IR drop
# Cells switch at the timer's default activity and each SRAM draws its budget;
# the grid is fed over all of its M9 pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
set drops {}
foreach net {VDD VSS} {
  tee -file $report_dir/ir_$net.rpt [list analyze_power_grid -net $net -source_type FULL]
  set channel [open $report_dir/ir_$net.rpt]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} [read $channel] -> drop]} {
    utl::error FLW 91 "The drop analysis of $net gave no percentage."
  }
  close $channel
  lappend drops "$net $drop %"
}

# Estimate the congestion
# The global routes are not saved; the router starts afresh after the clock tree.
tee -file $report_dir/congestion.rpt {global_route -verbose -allow_congestion}

# Write the placement report
set lines {}
lappend lines "cells placed          [dict get $counts cells], and [dict get $counts physical] taps and end caps"
lappend lines "flops                 [dict get $counts flops]"
lappend lines "standard cell area    [format %.1f $cell_area] um2"
lappend lines "utilization           [format %.1f $utilization] % of the core, with taps and macros"
lappend lines "SLVT share            [format %.1f $slvt_share] % of the cells"
lappend lines "scan enable tree      $enable_buffers buffers and inverters, largest fanout $enable_fanout"
lappend lines "static IR estimate    [join $drops {, }]"
lappend lines "worst setup slack     [format %.1f $design_worst] ps at SS"
lappend lines "total negative slack  [format %.1f $design_total] ps"
lappend lines ""
lappend lines [format "%-24s %10s %12s %8s %9s" unit "WNS ps" "TNS ps" failing endpoints]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst total failing count
  lappend lines [format "%-24s %10.1f %12.1f %8d %9d" $unit $worst $total $failing $count]
}
lappend lines "" "worst paths of each group at SS, in ps" [string trim $worst_paths]
set report [open $report_dir/place.rpt w]
puts $report [join $lines \n]
close $report
puts "Placement report:\n[join $lines \n]"
report_design_area

# Check the SLVT share
if {$slvt_share > $slvt_share_limit} {
  utl::warn FLW 90 "SLVT cells are [format %.1f $slvt_share] % of all cells, over $slvt_share_limit %."
}
