# Static IR drop before routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend_settings.tcl

# Time the typical corner
# Sign-off judges the drop at the typical corner, so the cell power is read there.
foreach liberty $typical_liberty_files {
  read_liberty $liberty
}
define_scene tt -liberty $typical_liberty_files
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the workload's switching activity
# The drop is judged on the bench's workload alone, so a missing dump stops the
# stage rather than falling back to the timer's default activity.
foreach name {IR_VCD IR_VCD_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 125 "The environment variable $name is not set."
  }
}
set vcd_file $::env(IR_VCD)
if {![file readable $vcd_file] || [file size $vcd_file] == 0} {
  utl::error FLW 126 "The workload dump $vcd_file is missing or empty."
}
read_vcd -scope $::env(IR_VCD_SCOPE) $vcd_file
tee -file $report_dir/ir_activity.rpt {report_activity_annotation}
set channel [open $report_dir/ir_activity.rpt]
set text [read $channel]
close $channel
if {![regexp {vcd\s+(\d+)} $text -> annotated_pins] ||
    ![regexp {[Uu]nannotated\s+(\d+)} $text -> unannotated_pins]} {
  utl::error FLW 127 "The activity annotation report has no count of annotated pins."
}
set annotated_share [expr {100.0 * $annotated_pins / max(1, $annotated_pins + $unannotated_pins)}]
tee -file $report_dir/ir_power.rpt {report_power -corner tt}
set design_power [lindex [sta::design_power [sta::find_scene tt]] 3]

# Set the SRAM power and the rail voltages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

# Find the supply-pin straps of each net
set die [$block getDieArea]
set core [$block getCoreArea]
set straps [dict create]
foreach net $supply_nets {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        dict lappend straps $net [list [microns [$box xCenter]] [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  if {![dict exists $straps $net]} {
    utl::error FLW 120 "$net has no supply pin on $supply_pin_layer."
  }
}

# Place the bump columns on the straps
# Each net's bumps stand on every other strap of its own, the set that lies
# most evenly about the die's centre; a VSS strap beside a VDD column stays free.
set centre_x [microns [$die xCenter]]
set centre_y [microns [$die yCenter]]
set half_pad [expr {$bump_pad / 2.0}]
set columns [dict create]
foreach net $supply_nets {
  set candidates {}
  foreach strap [lsort -real -index 0 [dict get $straps $net]] {
    lassign $strap x
    if {$x - $half_pad < [microns [$core xMin]] || $x + $half_pad > [microns [$core xMax]]} {
      continue
    }
    set near_other 0
    if {[dict exists $columns VDD]} {
      foreach other [dict get $columns VDD] {
        if {abs($other - $x) < $bump_pitch / 4.0} {
          set near_other 1
        }
      }
    }
    if {!$near_other} {
      lappend candidates $x
    }
  }
  if {$net eq "VDD"} {
    set best ""
    foreach parity {0 1} {
      set chosen {}
      foreach x [lrange $candidates $parity end] {
        if {[llength $chosen] == 0 || $x - [lindex $chosen end] >= $bump_pitch - 0.01} {
          lappend chosen $x
        }
      }
      set offset [expr {abs(([lindex $chosen 0] + [lindex $chosen end]) / 2.0 - $centre_x)}]
      if {$best eq "" || [llength $chosen] > [llength $best] ||
          ([llength $chosen] == [llength $best] && $offset < $best_offset)} {
        set best $chosen
        set best_offset $offset
      }
    }
    set candidates $best
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 121 "No $supply_pin_layer strap of $net can take a bump."
  }
  dict set columns $net $candidates
}

# Place the bump rows
# VSS rows lie half a pitch north of the VDD rows, and every pad stays on the core.
set bumps [dict create]
foreach net $supply_nets shift {-0.25 0.25} {
  set reach [expr {int(ceil([microns [$die dy]] / $bump_pitch)) + 1}]
  for {set j -$reach} {$j <= $reach} {incr j} {
    set y [expr {$centre_y + ($j + $shift) * $bump_pitch}]
    if {$y - $half_pad < [microns [$core yMin]] || $y + $half_pad > [microns [$core yMax]]} {
      continue
    }
    foreach x [dict get $columns $net] {
      dict lappend bumps $net [list $x $y]
    }
  }
  if {![dict exists $bumps $net]} {
    utl::error FLW 122 "No row of $net bumps fits on the core."
  }
}

# Analyse each rail fed at its bumps
set lines {}
set points_toml {}
set worst 0.0
foreach net $supply_nets {
  set source_file $report_dir/ir_bumps_$net.txt
  set channel [open $source_file w]
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach offset $bump_points {
      set point_y [expr {$y + $offset}]
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $point_y 1.0 [expr {$net eq "VDD" ? $ir_supply_voltage : 0.0}]]
      lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $point_y]
    }
  }
  close $channel
  lappend points_toml "sources.$net = \[[join $points {, }]\]"
  tee -file $report_dir/ir_bumps_$net.rpt [list analyze_power_grid -net $net -vsrc $source_file \
    -voltage_file $report_dir/ir_bumps_$net.voltage.csv -corner tt]
  set channel [open $report_dir/ir_bumps_$net.rpt]
  set text [read $channel]
  close $channel
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> drop] ||
      ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text -> volts] ||
      ![regexp {Total power\s*:\s*([0-9.eE+-]+)} $text -> power]} {
    utl::error FLW 123 "The drop analysis of $net gave no result."
  }
  set worst [expr {max($worst, $drop)}]
  lappend lines [format "%-4s %3d bumps %4d points   power %6.1f mW   worst drop %5.1f mV   %5.2f %%" $net \
    [llength [dict get $bumps $net]] [expr {[llength [dict get $bumps $net]] * [llength $bump_points]}] \
    [expr {$power * 1e3}] [expr {$volts * 1e3}] $drop]
}

# Write the report
set report [open $report_dir/ir.rpt w]
puts $report "Static IR drop before routing, at the typical corner ($ir_supply_voltage V), on placement wire estimates."
puts $report "Cells switch as in the bench's workload, simulated on the clock-tree netlist, from [file tail $vcd_file];"
puts $report "$annotated_pins of [expr {$annotated_pins + $unannotated_pins}] pins ([format %.1f $annotated_share] %) have an activity of their own, and the"
puts $report "rest keep the timer's default. The timer gives the cells [format %.1f [expr {$design_power * 1e3}]] mW. Each SRAM draws [expr {$sram_power * 1e3}] mW,"
puts $report "an estimate that rests on its abstract view. Each net is fed at points on its $supply_pin_layer straps"
puts $report "under $bump_pad um bump pads, $bump_pitch um apart for each net.\n"
puts $report [join $lines \n]
puts $report "\nFeed points for the sign-off's \[power\] table, in um:"
puts $report [join $points_toml \n]
close $report
puts [exec cat $report_dir/ir.rpt]
if {$worst > $ir_limit_percent} {
  utl::error FLW 124 "The static drop reaches [format %.2f $worst] %, over $ir_limit_percent %."
}
