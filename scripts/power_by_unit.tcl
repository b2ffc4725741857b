# Power of the final layout by unit and class

proc fail {message} {
  puts "power_by_unit: FAIL: $message"
  exit 1
}

proc note {message} {
  puts "power_by_unit: $message"
  flush stdout
}

proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}

# Check the inputs
set script_dir [file dirname [file normalize [info script]]]
foreach name {PLATFORM_DIR SRAM_VIEWS POWER_LAYOUT POWER_VCD POWER_REFERENCE_MW POWER_OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "the environment variable $name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set layout $::env(POWER_LAYOUT)
set vcd_file $::env(POWER_VCD)
set out_dir $::env(POWER_OUT_DIR)
set reference_mw $::env(POWER_REFERENCE_MW)
set vcd_scope [expr {[info exists ::env(POWER_VCD_SCOPE)] ? $::env(POWER_VCD_SCOPE) : "jet_finder_tb/dut"}]
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : [file join $script_dir .. constraints jet_finder_func.sdc]}]
set min_annotated_percent [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 95.0}]
set limit_percent 2.0
if {![string is double -strict $reference_mw] || $reference_mw <= 0} {
  fail "POWER_REFERENCE_MW is $reference_mw, not a power in mW"
}
set inputs [list $layout $vcd_file $sdc_file $::env(SRAM_VIEWS)/sram_1r1w_128x64_tt.lib]
if {[string match *.def $layout]} {
  if {![info exists ::env(POWER_LEFS)] || [llength $::env(POWER_LEFS)] == 0} {
    fail "a DEF layout needs its LEFs in POWER_LEFS"
  }
  lappend inputs {*}$::env(POWER_LEFS)
} elseif {![string match *.odb $layout]} {
  fail "POWER_LAYOUT is $layout, neither a .def nor an .odb"
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  lappend inputs $::env(POWER_SPEF)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
file mkdir $out_dir

# Read the typical corner
# The constraints drive the ports with an RVT buffer, so the RVT buffer library
# is read too. No RVT cell is placed.
set liberty_files {}
foreach flavour {L SL} {
  set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_TT_nldm_2*]]
  if {[llength $found] == 0} {
    fail "no ${flavour}VT TT Liberty in $platform_dir/lib/NLDM"
  }
  lappend liberty_files {*}$found
}
lappend liberty_files {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*]
lappend liberty_files $::env(SRAM_VIEWS)/sram_1r1w_128x64_tt.lib
foreach liberty $liberty_files {
  read_liberty $liberty
}

# Read the layout
if {[string match *.def $layout]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
note "[llength [$block getInsts]] instances in [file tail $layout]"

# Check that every cell with signal pins has a Liberty cell
set missing {}
set physical_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_masters [$master getName]
  } elseif {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend missing [$master getName]
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] cells have no TT Liberty cell: [join [lrange $missing 0 9] {, }]"
}

# Read the constraints
# Every message while reading fails the run, so that a constraint that matches
# nothing cannot pass unseen.
tee -variable sdc_messages [list read_sdc $sdc_file]
set sdc_faults [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_messages]
if {[llength $sdc_faults] > 0} {
  fail "the constraints gave [llength $sdc_faults] messages:\n[join $sdc_faults \n]"
}
set_propagated_clock [all_clocks]

# Extract the parasitics
# The extracted network reaches the timer only through a SPEF, so it is written
# and read back.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
  note "reading the parasitics of $spef"
} else {
  set spef $out_dir/[file rootname [file tail $layout]]_tt.spef
  note "extracting the parasitics with the kit's rules into $spef"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
tee -variable spef_messages [list read_spef $spef]
set spef_faults [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $spef_messages]
if {[llength $spef_faults] > 0} {
  fail "reading $spef gave [llength $spef_faults] messages:\n[join [lrange $spef_faults 0 9] \n]"
}

# Read the workload's switching activity
note "reading [file tail $vcd_file] ([format %.2f [expr {[file size $vcd_file] / 1e9}]] GB) at scope $vcd_scope"
read_vcd -scope $vcd_scope $vcd_file
set activity_report $out_dir/activity.rpt
tee -file $activity_report {report_activity_annotation}
set channel [open $activity_report]
set text [read $channel]
close $channel
if {![regexp {vcd\s+(\d+)} $text -> annotated_pins]} {
  set annotated_pins 0
}
if {![regexp {[Uu]nannotated\s+(\d+)} $text -> unannotated_pins]} {
  fail "the activity report $activity_report has no count of unannotated pins"
}
set annotated_percent [expr {100.0 * $annotated_pins / max(1, $annotated_pins + $unannotated_pins)}]
note [format "the workload annotates %d of %d pins (%.1f %%)" $annotated_pins \
  [expr {$annotated_pins + $unannotated_pins}] $annotated_percent]
if {$annotated_percent < $min_annotated_percent} {
  fail [format "the workload annotates %.1f %% of the pins, under %.1f %%; is %s a dump of this netlist at %s?" \
    $annotated_percent $min_annotated_percent $vcd_file $vcd_scope]
}

# Report the timer's power
set scene [lindex [get_scenes] 0]
tee -file $out_dir/power.rpt {report_power}
set design [sta::design_power $scene]
set timer_classes [dict create]
foreach {group index} {total 0 sequential 1 combinational 2 clock 3 macro 4 pad 5} {
  dict set timer_classes $group [lrange $design [expr {$index * 4}] [expr {$index * 4 + 3}]]
}
set timer_total [lindex [dict get $timer_classes total] 3]

# Sort the cells into classes
# Flip-flops and clock gates are sequential. The clock network holds the
# buffers and inverters that the trees reach from the clock ports and from the
# clock gates' outputs.
set sequential_cells [dict create]
foreach cell [all_registers -cells] {
  dict set sequential_cells [get_full_name $cell] 1
}
set macro_cells [dict create]
set gate_cells [dict create]
foreach cell [get_cells -filter "is_macro == 1 || is_memory == 1" *] {
  dict set macro_cells [get_full_name $cell] 1
}
foreach cell [get_cells -filter "is_clock_gate == 1" *] {
  dict set sequential_cells [get_full_name $cell] 1
  dict set gate_cells [get_full_name $cell] 1
}
set buffer_masters [dict create]
foreach lib_cell [get_lib_cells -filter "is_buffer == 1 || is_inverter == 1" */*] {
  dict set buffer_masters [get_name $lib_cell] 1
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain_name $inst] $inst
}
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "the clock [get_name $clock] has no port net in the layout"
    }
    lappend queue [$port getNet]
  }
}
foreach name [dict keys $gate_cells] {
  if {![dict exists $insts $name]} {
    fail "the clock gate $name is not in the layout"
  }
  lappend queue {*}[output_nets [dict get $insts $name]]
}
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if {[dict exists $buffer_masters [[$inst getMaster] getName]] && ![dict exists $clock_cells $name]} {
      dict set clock_cells $name 1
      lappend queue {*}[output_nets $inst]
    }
  }
}
note "[dict size $sequential_cells] sequential cells ([dict size $gate_cells] clock gates),\
  [dict size $clock_cells] clock buffers and inverters, [dict size $macro_cells] macros"

# Name the units
# A register keeps its hierarchical name, whose first part is the unit; a
# generate scope (g_bank[3]) takes the instance below it too. The spare cells
# form a unit of their own.
proc unit_of_name {name} {
  if {[string match spare_* $name]} {
    return spares
  }
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[regexp {^g_\w+\[\d+\]$} [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set named_unit [dict create]
foreach name [dict keys $insts] {
  set unit [unit_of_name $name]
  if {$unit ne ""} {
    dict set named_unit $name $unit
  }
}

# Number the registers and macros unit by unit
# Each one is a bit of a reach set, and the bits of a unit lie together.
set endpoint_bit [dict create]
set unit_range [dict create]
set units [lsort -unique [dict values $named_unit]]
set bit 0
foreach unit $units {
  set first $bit
  foreach name [lsort [dict keys $named_unit]] {
    if {[dict get $named_unit $name] eq $unit &&
        ([dict exists $sequential_cells $name] || [dict exists $macro_cells $name])} {
      dict set endpoint_bit $name $bit
      incr bit
    }
  }
  dict set unit_range $unit [list $first [expr {$bit - $first}]]
}
set unnamed_endpoints 0
foreach name [concat [dict keys $sequential_cells] [dict keys $macro_cells]] {
  if {![dict exists $endpoint_bit $name]} {
    incr unnamed_endpoints
  }
}

# Find the registers and macros that each cell reaches
# The search runs forward through every cell that is neither a register nor a
# macro, and notes output ports apart.
interp recursionlimit {} 100000
set reach [dict create]
set reaches_port [dict create]

proc reach_of {name} {
  global reach reaches_port insts endpoint_bit sequential_cells macro_cells
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name 0
  set bits 0
  set port 0
  foreach net [output_nets [dict get $insts $name]] {
    if {[llength [$net getBTerms]] > 0} {
      set port 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set sink [plain_name [$iterm getInst]]
      if {[dict exists $endpoint_bit $sink]} {
        set bits [expr {$bits | (1 << [dict get $endpoint_bit $sink])}]
      } elseif {![dict exists $sequential_cells $sink] && ![dict exists $macro_cells $sink]} {
        set bits [expr {$bits | [reach_of $sink]}]
        if {[dict exists $reaches_port $sink]} {
          set port 1
        }
      }
    }
  }
  dict set reach $name $bits
  if {$port} {
    dict set reaches_port $name 1
  }
  return $bits
}

proc unit_counts {bits} {
  global unit_range
  set counts {}
  if {$bits == 0} {
    return $counts
  }
  dict for {unit range} $unit_range {
    lassign $range first count
    if {$count == 0} {
      continue
    }
    set part [expr {($bits >> $first) & ((1 << $count) - 1)}]
    if {$part != 0} {
      lappend counts $unit [string length [string map {0 {}} [format %llb $part]]]
    }
  }
  return $counts
}

# Assign every cell to a unit
# A cell keeps the unit of its name. Otherwise a clock buffer takes the unit
# that holds more than half of the registers it clocks, and the top of a tree
# stays with no unit; any other cell takes the unit with the most of the
# registers and macros it reaches.
set ways {name 0 data_one 0 data_majority 0 clock_one 0 clock_majority 0 none_clock_top 0 none_ports 0 none_unconnected 0 none_physical 0}
set assigned [dict create]
set physical [dict create]
foreach name [dict keys $insts] {
  set inst [dict get $insts $name]
  if {[[$inst getMaster] getName] in $physical_masters} {
    dict set physical $name 1
    dict set assigned $name ""
    dict incr ways none_physical
    continue
  }
  if {[dict exists $named_unit $name]} {
    dict set assigned $name [dict get $named_unit $name]
    dict incr ways name
    continue
  }
  set counts [unit_counts [reach_of $name]]
  if {[llength $counts] == 0} {
    dict set assigned $name ""
    dict incr ways [expr {[dict exists $reaches_port $name] ? "none_ports" : "none_unconnected"}]
    continue
  }
  set best ""
  set best_count 0
  set all 0
  foreach {unit count} $counts {
    incr all $count
    if {$count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  set several [expr {[llength $counts] > 2}]
  if {[dict exists $clock_cells $name]} {
    if {!$several} {
      dict incr ways clock_one
    } elseif {2 * $best_count > $all} {
      dict incr ways clock_majority
    } else {
      set best ""
      dict incr ways none_clock_top
    }
  } else {
    dict incr ways [expr {$several ? "data_majority" : "data_one"}]
  }
  dict set assigned $name $best
}
note "assigned [dict size $assigned] cells: [dict get $ways name] by name, [dict get $ways data_one] and\
  [dict get $ways data_majority] by the registers they reach (one unit, majority of several),\
  [dict get $ways clock_one] and [dict get $ways clock_majority] clock buffers by the registers they clock"

# Sort the hold buffers by the paths they delay
# A chain of hold buffers is followed back to the pin that drives it and on to
# the pins it loads. Pass-bus, other port, SRAM-input and scan-input chains
# come first; the rest join two registers, inside one unit or between two.
proc hold_neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {$output != ($direction eq "forward")} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other getIoType] eq ($direction eq "forward" ? "OUTPUT" : "INPUT")} {
        continue
      }
      lappend found [list pin $other]
    }
  }
  return $found
}

proc cell_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc is_hold_buffer {inst} {
  string match hold* [plain_name $inst]
}

set hold_classes {"pass bus" ports "SRAM inputs" "scan paths" "register to register, one unit" "register to register, two units"}
set hold_class [dict create]
foreach name [dict keys $insts] {
  set inst [dict get $insts $name]
  if {![is_hold_buffer $inst]} {
    continue
  }
  set source ""
  set cell $inst
  for {set step 0} {$step < 64 && $source eq ""} {incr step} {
    set back [lindex [hold_neighbours $cell backward] 0]
    if {[lindex $back 0] eq "port"} {
      set source [list port [lindex $back 1]]
    } elseif {$back eq ""} {
      set source [list none ""]
    } else {
      set driver [[lindex $back 1] getInst]
      if {[is_hold_buffer $driver] || [string match port_buffer* [plain_name $driver]]} {
        set cell $driver
        set port [lindex [hold_neighbours $driver backward] 0]
        if {[string match port_buffer* [plain_name $driver]] && [lindex $port 0] eq "port"} {
          set source [list port [lindex $port 1]]
        }
      } else {
        set source [list cell [plain_name $driver]]
      }
    }
  }
  set sinks {}
  set work [list $inst]
  set seen [dict create]
  while {[llength $work] > 0} {
    set work [lassign $work cell]
    foreach next [hold_neighbours $cell forward] {
      if {[lindex $next 0] eq "port"} {
        lappend sinks [list port [lindex $next 1] ""]
        continue
      }
      set other [[lindex $next 1] getInst]
      if {[is_hold_buffer $other]} {
        if {![dict exists $seen [plain_name $other]]} {
          dict set seen [plain_name $other] 1
          lappend work $other
        }
      } else {
        lappend sinks [list cell [plain_name $other] [[[lindex $next 1] getMTerm] getName]]
      }
    }
  }
  lassign [lindex $sinks 0] sink_kind sink_name sink_pin
  if {[string match pass_* [lindex $source 1]] || [string match pass_* $sink_name] || [string match u_pass.* $sink_name]} {
    set class "pass bus"
  } elseif {[lindex $source 0] eq "port" || $sink_kind eq "port"} {
    set class ports
  } elseif {[dict exists $macro_cells $sink_name]} {
    set class "SRAM inputs"
  } elseif {$sink_pin in {SI SE}} {
    set class "scan paths"
  } else {
    set from_unit [expr {[lindex $source 0] eq "cell" ? [dict get $assigned [lindex $source 1]] : ""}]
    set to_unit [expr {$sink_kind eq "cell" ? [dict get $assigned $sink_name] : ""}]
    set class [expr {$from_unit eq $to_unit ? "register to register, one unit" : "register to register, two units"}]
  }
  dict set hold_class $name $class
}

# Count the spares that a metal-only change put in front of hold ends as a
# class of their own. A spare is in use once an input has left its cluster's
# tie nets.
set spare_class "spares of the metal-only change"
lappend hold_classes $spare_class
foreach name [dict keys $insts] {
  set inst [dict get $insts $name]
  set master [$inst getMaster]
  if {![string match spare_* [plain_name $inst]] || [$master isSequential] || [string match TIE* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal] && $net ne "NULL"
        && ![string match spare_* [$net getName]]} {
      dict set hold_class $name $spare_class
    }
  }
}
note "[dict size $hold_class] hold buffers and used spares sorted into classes"

# Add up each instance's power
# A physical-only cell has no pin activity, so each master's power is read once.
# Each SRAM counts at sign-off's estimate for 833 ps.
set sram_mw 2.83
set classes {sequential clock combinational leakage macro}
set table [dict create]
set master_power [dict create]
set cell_count [dict create]
set instance_sum 0.0
set hold_table [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![dict exists $assigned $name]} {
    fail "the timer's cell $name is not in the layout"
  }
  if {[dict exists $physical $name]} {
    set master [get_property $cell ref_name]
    if {![dict exists $master_power $master]} {
      dict set master_power $master [sta::instance_power $cell $scene]
    }
    set power [dict get $master_power $master]
  } else {
    set power [sta::instance_power $cell $scene]
  }
  lassign $power internal switching leakage total
  set instance_sum [expr {$instance_sum + $total}]
  if {[dict exists $hold_class $name]} {
    set key [dict get $hold_class $name]
    set area [cell_area [[dict get $insts $name] getMaster]]
    if {![dict exists $hold_table $key]} {
      dict set hold_table $key [list 0 0.0 0.0 0.0]
    }
    lassign [dict get $hold_table $key] count area_sum power_sum leakage_sum
    dict set hold_table $key [list [incr count] [expr {$area_sum + $area}] [expr {$power_sum + $total}] \
      [expr {$leakage_sum + $leakage}]]
  }
  set unit [dict get $assigned $name]
  if {$unit eq ""} {
    set unit "(no unit)"
  }
  if {[dict exists $macro_cells $name]} {
    set class macro
    set dynamic $total
    set leakage 0.0
  } else {
    set class [expr {[dict exists $sequential_cells $name] ? "sequential" : ([dict exists $clock_cells $name] ? "clock" : "combinational")}]
    set dynamic [expr {$internal + $switching}]
  }
  if {![dict exists $table $unit]} {
    dict set table $unit [dict create sequential 0.0 clock 0.0 combinational 0.0 leakage 0.0 macro 0.0]
  }
  dict set table $unit $class [expr {[dict get $table $unit $class] + $dynamic}]
  dict set table $unit leakage [expr {[dict get $table $unit leakage] + $leakage}]
  dict incr cell_count $unit
}

# Add the SRAM estimate
# The SRAM views carry no power of their own, so each SRAM counts at the
# sign-off's fixed estimate, on top of the little that its Liberty gives.
set sram_count 0
foreach name [dict keys $macro_cells] {
  set unit [dict get $assigned $name]
  dict set table $unit macro [expr {[dict get $table $unit macro] + $sram_mw * 1e-3}]
  incr sram_count
}

# Check the sums
set rows_total 0.0
set column_totals [dict create]
foreach unit [dict keys $table] {
  set sum 0.0
  foreach class $classes {
    set value [dict get $table $unit $class]
    set sum [expr {$sum + $value}]
    dict set column_totals $class [expr {([dict exists $column_totals $class] ? [dict get $column_totals $class] : 0.0) + $value}]
  }
  dict set table $unit total $sum
  set rows_total [expr {$rows_total + $sum}]
}
set total [expr {$timer_total + $sram_count * $sram_mw * 1e-3}]
set failures {}
if {abs($instance_sum - $timer_total) > 1e-4 * $timer_total} {
  lappend failures "the cells add up to [milliwatts $instance_sum] mW, the timer's total is [milliwatts $timer_total] mW"
}
if {abs($rows_total - $total) > 1e-4 * $total} {
  lappend failures "the unit table adds up to [milliwatts $rows_total] mW, not the total [milliwatts $total] mW"
}
set difference_percent [expr {100.0 * ($total * 1e3 - $reference_mw) / $reference_mw}]
if {abs($difference_percent) > $limit_percent} {
  lappend failures [format "the total %.3f mW differs from the reference %.3f mW by %+.2f %%, over %.1f %%" \
    [expr {$total * 1e3}] $reference_mw $difference_percent $limit_percent]
}

# Write the report
set order {}
foreach unit [lsort -dictionary [dict keys $table]] {
  if {$unit ne "(no unit)"} {
    lappend order $unit
  }
}
if {[dict exists $table "(no unit)"]} {
  lappend order "(no unit)"
}
set lines {}
lappend lines "Power of [file tail $layout] at TT by unit and class, mW"
lappend lines "Activity from [file tail $vcd_file] at $vcd_scope: $annotated_pins of [expr {$annotated_pins + $unannotated_pins}] pins\
  ([format %.1f $annotated_percent] %). Parasitics from [file tail $spef]. Constraints [file tail $sdc_file], clocks propagated."
lappend lines "Sequential, clock and combinational are internal and switching power. Leakage is every standard cell's. Macro is each"
lappend lines "SRAM's Liberty power plus the fixed estimate of $sram_mw mW ($sram_count SRAMs)."
lappend lines ""
set header [format "%-22s %6s %10s %10s %13s %10s %10s %10s" unit cells sequential clock combinational leakage macro total]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach unit $order {
  set row [dict get $table $unit]
  lappend lines [format "%-22s %6d %10s %10s %13s %10s %10s %10s" $unit [dict get $cell_count $unit] \
    [milliwatts [dict get $row sequential]] [milliwatts [dict get $row clock]] [milliwatts [dict get $row combinational]] \
    [milliwatts [dict get $row leakage]] [milliwatts [dict get $row macro]] [milliwatts [dict get $row total]]]
}
lappend lines [string repeat - [string length $header]]
lappend lines [format "%-22s %6d %10s %10s %13s %10s %10s %10s" total [dict size $assigned] \
  [milliwatts [dict get $column_totals sequential]] [milliwatts [dict get $column_totals clock]] \
  [milliwatts [dict get $column_totals combinational]] [milliwatts [dict get $column_totals leakage]] \
  [milliwatts [dict get $column_totals macro]] [milliwatts $rows_total]]
lappend lines ""
lappend lines "Timer's own classes, leakage included (the timer counts the clock gates in its clock class):"
set timer_line {}
foreach group {sequential clock combinational macro} {
  set value [lindex [dict get $timer_classes $group] 3]
  if {$group eq "macro"} {
    set value [expr {$value + $sram_count * $sram_mw * 1e-3}]
  }
  lappend timer_line "$group [milliwatts $value]"
}
lappend lines "  [join $timer_line {, }], leakage [milliwatts [lindex [dict get $timer_classes total] 2]]"
lappend lines ""
lappend lines "Cells assigned to a unit:"
lappend lines "  by their own hierarchical name                          [format %6d [dict get $ways name]]"
lappend lines "  by the registers and macros they reach, all in one unit [format %6d [dict get $ways data_one]]"
lappend lines "  by the registers and macros they reach, unit with most  [format %6d [dict get $ways data_majority]]"
lappend lines "  clock buffers, by the registers they clock, one unit    [format %6d [dict get $ways clock_one]]"
lappend lines "  clock buffers, by the registers they clock, over half   [format %6d [dict get $ways clock_majority]]"
lappend lines "Cells with no unit:"
lappend lines "  clock buffers with no unit over half of their registers [format %6d [dict get $ways none_clock_top]]"
lappend lines "  cells that reach only output ports                      [format %6d [dict get $ways none_ports]]"
lappend lines "  cells that reach no register, macro or port             [format %6d [dict get $ways none_unconnected]]"
lappend lines "  physical-only cells (fill, decap, tap)                  [format %6d [dict get $ways none_physical]]"
if {$unnamed_endpoints > 0} {
  lappend lines "  registers or macros without a hierarchical name         [format %6d $unnamed_endpoints]"
}
lappend lines ""
lappend lines "Hold buffers by the paths they delay, and the spares in front of hold ends:"
lappend lines [format "  %-32s %6s %10s %10s %10s" class cells "area um2" "power mW" "leakage uW"]
set hold_sums [list 0 0.0 0.0 0.0]
foreach key $hold_classes {
  set row [expr {[dict exists $hold_table $key] ? [dict get $hold_table $key] : [list 0 0.0 0.0 0.0]}]
  lassign $row count area power leakage
  lappend lines [format "  %-32s %6d %10.1f %10.3f %10.3f" $key $count $area [expr {$power * 1e3}] [expr {$leakage * 1e6}]]
  set hold_sums [lmap sum $hold_sums value $row {expr {$sum + $value}}]
}
lassign $hold_sums count area power leakage
lappend lines [format "  %-32s %6d %10.1f %10.3f %10.3f" total $count $area [expr {$power * 1e3}] [expr {$leakage * 1e6}]]
if {$count != [dict size $hold_class]} {
  lappend failures "the hold buffer table counts $count of [dict size $hold_class] hold buffers and used spares"
}
lappend lines ""
lappend lines [format "Total %.3f mW against the reference %.3f mW: %+.2f %% (limit %.1f %%)" \
  [expr {$total * 1e3}] $reference_mw $difference_percent $limit_percent]

set report_file $out_dir/power_by_unit.rpt
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set channel [open $out_dir/power_by_unit.csv w]
puts $channel "unit,cells,sequential_mw,clock_mw,combinational_mw,leakage_mw,macro_mw,total_mw"
foreach unit [concat $order total] {
  if {$unit eq "total"} {
    set row $column_totals
    dict set row total $rows_total
    set count [dict size $assigned]
  } else {
    set row [dict get $table $unit]
    set count [dict get $cell_count $unit]
  }
  puts $channel [join [list $unit $count [milliwatts [dict get $row sequential]] [milliwatts [dict get $row clock]] \
    [milliwatts [dict get $row combinational]] [milliwatts [dict get $row leakage]] [milliwatts [dict get $row macro]] \
    [milliwatts [dict get $row total]]] ,]
}
close $channel

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "power_by_unit: $failure"
  }
  fail "see $report_file"
}
note "PASS, report in $report_file and [file rootname $report_file].csv"
