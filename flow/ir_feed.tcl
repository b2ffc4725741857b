# Static IR drop of the final layout at a given feed

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend_settings.tcl

# Check the inputs
# The drop is judged on the bench's workload alone, so a missing dump stops the
# stage rather than falling back to the timer's default activity.
foreach name {IR_VCD IR_VCD_SCOPE IR_FEED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 180 "The environment variable $name is not set."
  }
}
set vcd_file $::env(IR_VCD)
if {![file readable $vcd_file] || [file size $vcd_file] == 0} {
  utl::error FLW 181 "The workload dump $vcd_file is missing or empty."
}
set feed $::env(IR_FEED)
set pad_pitch $bump_pitch
if {[info exists ::env(IR_PAD_PITCH)] && $::env(IR_PAD_PITCH) ne ""} {
  set pad_pitch $::env(IR_PAD_PITCH)
  if {![string is double -strict $pad_pitch] || $pad_pitch <= 0} {
    utl::error FLW 182 "IR_PAD_PITCH is $pad_pitch, not a pitch in um."
  }
}
if {$feed in {pads edge}} {
  set feed_tag [expr {$feed eq "pads" ? [format "pads_%g" $pad_pitch] : "edge"}]
} elseif {[file readable $feed]} {
  set feed_tag [file rootname [file tail $feed]]
} else {
  utl::error FLW 182 "IR_FEED is $feed, which is neither pads, edge nor a readable file of points."
}
puts "Feed $feed_tag on [file tail $::env(INPUT_DB)], activity from $vcd_file"

# Find the supply-pin straps of each net
set core [$block getCoreArea]
set straps [dict create]
foreach net $supply_nets {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        dict lappend straps $net [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  if {![dict exists $straps $net]} {
    utl::error FLW 183 "$net has no supply pin on $supply_pin_layer."
  }
  set straps_sorted [lsort -real -index 0 [dict get $straps $net]]
  dict set straps $net $straps_sorted
  puts "$net: [llength $straps_sorted] $supply_pin_layer straps, from x = [lindex $straps_sorted 0 0] to [lindex $straps_sorted end 2] um"
}

# Place the feed points
# The pad grid of each net starts at its south-west pad of the sign-off's feed
# and steps by the pad pitch, so the bump pitch gives back the sign-off's points.
set points [dict create]
set pad_counts [dict create]
if {$feed eq "pads"} {
  set config_file [file join $flow_dir .. signoff $design.toml]
  set channel [open $config_file]
  set config [read $channel]
  close $channel
  set half_pad [expr {$bump_pad / 2.0}]
  set origins [dict create]
  foreach net $supply_nets {
    if {![regexp -line "^sources\\.$net\\s*=\\s*(.*)\$" $config -> sources]} {
      utl::error FLW 184 "$config_file has no sources.$net in its \[power\] table."
    }
    set signoff_points {}
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $sources] {
      lappend signoff_points [format "%.3f %.3f" $x $y]
    }
    if {[llength $signoff_points] == 0} {
      utl::error FLW 184 "sources.$net in $config_file holds no point."
    }
    set x0 [tcl::mathfunc::min {*}[lmap point $signoff_points {lindex $point 0}]]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap point $signoff_points {lindex $point 1}]] - [lindex $bump_points 0]}]
    dict set origins $net [format "(%.3f, %.3f)" $x0 $y0]
    set pads 0
    for {set i 0} {$x0 + $i * $pad_pitch + $half_pad <= [microns [$core xMax]]} {incr i} {
      set x [expr {$x0 + $i * $pad_pitch}]
      for {set j 0} {$y0 + $j * $pad_pitch + $half_pad <= [microns [$core yMax]]} {incr j} {
        set y [expr {$y0 + $j * $pad_pitch}]
        if {$x - $half_pad < [microns [$core xMin]] || $y - $half_pad < [microns [$core yMin]]} {
          continue
        }
        incr pads
        foreach offset $bump_points {
          dict lappend points $net [format "%.3f %.3f" $x [expr {$y + $offset}]]
        }
      }
    }
    dict set pad_counts $net $pads
    if {abs($pad_pitch - $bump_pitch) < 1e-6 &&
        [lsort [dict get $points $net]] ne [lsort $signoff_points]} {
      utl::error FLW 184 "The $net pads at the bump pitch differ from the sign-off's points in $config_file."
    }
  }
  set feed_text "at $bump_pad um pads every $pad_pitch um in x and y, stepped from the sign-off's south-west pad\n(VDD at [dict get $origins VDD], VSS at [dict get $origins VSS] um), [llength $bump_points] points a pad along the strap"
} elseif {$feed eq "edge"} {
  # Feed each strap at both ends, half a strap width inside its pin, where the
  # straps meet the south and north edges of the core.
  foreach net $supply_nets {
    foreach strap [dict get $straps $net] {
      lassign $strap x_min y_min x_max y_max
      set x [expr {($x_min + $x_max) / 2.0}]
      set inset [expr {($x_max - $x_min) / 2.0}]
      dict lappend points $net [format "%.3f %.3f" $x [expr {$y_min + $inset}]]
      dict lappend points $net [format "%.3f %.3f" $x [expr {$y_max - $inset}]]
    }
  }
  set feed_text "at both ends of every $supply_pin_layer strap, on the south and north edges of the core, one point an end"
} else {
  set channel [open $feed]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ni $supply_nets ||
        ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      close $channel
      utl::error FLW 185 "Line $number of $feed is not NET X Y: $line"
    }
    lassign $line net x y
    dict lappend points $net [format "%.3f %.3f" $x $y]
  }
  close $channel
  set feed_text "at the points of [file tail $feed]"
}

# Check that every point lies on a strap of its own net
set off_strap {}
foreach net $supply_nets {
  if {![dict exists $points $net]} {
    utl::error FLW 186 "The feed $feed_tag has no point on $net."
  }
  foreach point [dict get $points $net] {
    lassign $point x y
    set on_strap 0
    foreach strap [dict get $straps $net] {
      lassign $strap x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      lappend off_strap "$net ($x, $y)"
    }
  }
}
if {[llength $off_strap] > 0} {
  utl::error FLW 187 "The feed $feed_tag has points off the $supply_pin_layer straps of their net ([llength $off_strap] in all):\n[join [lrange $off_strap 0 9] \n]"
}

# Write the feed points
set channel [open $report_dir/ir_feed_${feed_tag}_points.txt w]
foreach net $supply_nets {
  foreach point [dict get $points $net] {
    puts $channel "$net $point"
  }
}
close $channel
foreach net $supply_nets {
  puts "$net: [llength [dict get $points $net]] feed points on its straps"
}

# Time the typical corner
foreach liberty $typical_liberty_files {
  read_liberty $liberty
}
define_scene tt -liberty $typical_liberty_files
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the workload's switching activity
puts "Reading [file tail $vcd_file] ([format %.1f [expr {[file size $vcd_file] / 1e9}]] GB)"
read_vcd -scope $::env(IR_VCD_SCOPE) $vcd_file
set activity_report $report_dir/ir_feed_${feed_tag}_activity.rpt
tee -file $activity_report {report_activity_annotation}
set channel [open $activity_report]
set text [read $channel]
close $channel
if {![regexp {vcd\s+(\d+)} $text -> annotated_pins] ||
    ![regexp {[Uu]nannotated\s+(\d+)} $text -> unannotated_pins]} {
  utl::error FLW 188 "The activity annotation report has no count of annotated pins."
}
set annotated_share [expr {100.0 * $annotated_pins / max(1, $annotated_pins + $unannotated_pins)}]
tee -file $report_dir/ir_feed_${feed_tag}_power.rpt {report_power -corner tt}
set design_power [lindex [sta::design_power [sta::find_scene tt]] 3]

# Set the SRAM power and the rail voltages
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    incr sram_count
  }
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

# Analyse each rail
set lines {}
foreach net $supply_nets {
  set source_file $report_dir/ir_feed_${feed_tag}_$net.txt
  set voltage_file $report_dir/ir_feed_${feed_tag}_$net.voltage.csv
  set channel [open $source_file w]
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y 1.0 [expr {$net eq "VDD" ? $ir_supply_voltage : 0.0}]]
  }
  close $channel
  set rail_report $report_dir/ir_feed_${feed_tag}_$net.rpt
  tee -file $rail_report [list analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file -corner tt]
  set channel [open $rail_report]
  set text [read $channel]
  close $channel
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text -> volts] ||
      ![regexp {Total power\s*:\s*([0-9.eE+-]+)} $text -> power]} {
    utl::error FLW 189 "The drop analysis of $net gave no result."
  }

  # Find the pin with the worst voltage
  # The rail's own report gives the drop at its worst grid node, so the pin is
  # looked up in the voltage file to tell where the drop lies.
  set channel [open $voltage_file]
  gets $channel
  set worst_pin ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    set pin_drop [expr {$net eq "VDD" ? $ir_supply_voltage - [lindex $fields end] : [lindex $fields end]}]
    if {$worst_pin eq "" || $pin_drop > [lindex $worst_pin 0]} {
      set worst_pin [list $pin_drop [join [lrange $fields 0 end-5] ,] [lindex $fields end-2] [lindex $fields end-1]]
    }
  }
  close $channel
  if {$worst_pin eq ""} {
    utl::error FLW 189 "The voltage file of $net lists no pin."
  }
  lassign $worst_pin pin_drop pin_inst pin_x pin_y
  set inst [$block findInst $pin_inst]
  set master [expr {$inst eq "NULL" ? "(master not found)" : [[$inst getMaster] getName]}]
  set nearest ""
  foreach point [dict get $points $net] {
    lassign $point x y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set percent [expr {100.0 * $volts / $ir_supply_voltage}]
  set verdict [expr {$percent <= $ir_limit_percent ? "within" : "OVER"}]
  lappend lines [format "%-4s %4d points  %5.1f mW  worst %5.1f mV %5.2f %%  %-6s  pin %5.1f mV at (%6.1f, %6.1f) %s %s, %.1f um from a feed point" \
    $net [llength [dict get $points $net]] [expr {$power * 1e3}] [expr {$volts * 1e3}] $percent $verdict \
    [expr {$pin_drop * 1e3}] $pin_x $pin_y $pin_inst $master $nearest]
}

# Write the report
set report_file $report_dir/ir_feed_$feed_tag.rpt
set report [open $report_file w]
puts $report "Feed $feed_tag: static IR drop of [file tail $::env(INPUT_DB)] at the typical corner ($ir_supply_voltage V, limit $ir_limit_percent % a rail)."
puts $report "Each net is fed $feed_text."
if {$feed eq "pads"} {
  puts $report "Pads on the core: VDD [dict get $pad_counts VDD], VSS [dict get $pad_counts VSS]."
}
puts $report "Activity from [file tail $vcd_file]: $annotated_pins of [expr {$annotated_pins + $unannotated_pins}] pins ([format %.1f $annotated_share] %) have their own,"
puts $report "the rest the timer's default. Cells [format %.1f [expr {$design_power * 1e3}]] mW on placement wire estimates, and $sram_count SRAMs at [expr {$sram_power * 1e3}] mW each.\n"
puts $report [join $lines \n]
close $report
puts [exec cat $report_file]
