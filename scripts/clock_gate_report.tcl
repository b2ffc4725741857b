# Clock gate report

proc fail {message} {
  puts "clock_gate_report: FAIL: $message"
  exit 1
}

proc note {message} {
  puts "clock_gate_report: $message"
  flush stdout
}

# Check the inputs
foreach name {CHECKS_LEFS INPUT_DEF GATE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "the environment variable $name is not set"
  }
}
if {[llength $::env(CHECKS_LEFS)] == 0} {
  fail "CHECKS_LEFS names no LEF"
}
foreach file [concat $::env(CHECKS_LEFS) [list $::env(INPUT_DEF)]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# Read the layout
foreach lef $::env(CHECKS_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
note "reading $::env(INPUT_DEF)"
if {[catch {read_def $::env(INPUT_DEF)} message]} {
  fail "cannot read $::env(INPUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(INPUT_DEF) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Sort the masters into gates, registers and clock buffers
# A gate is a cell with a GCLK output and a register a cell with a CLK input.
# Buffers and inverters are known by the kit's names (BUF, HB, INV, CKINV).
proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  set clock [$master findMTerm CLK]
  if {$clock ne "NULL" && [$clock getIoType] eq "INPUT"} {
    return register
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    return buffer
  }
  return logic
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Name the unit of a register
# The unit is the first module instance of the name (u_...), with any generate
# scopes in front of it, so that each bank's g_bank[n].u_update stands alone.
proc unit_of {name} {
  set parts [split [plain_name $name] .]
  set unit {}
  foreach part [lrange $parts 0 end-1] {
    lappend unit $part
    if {[string match u_* $part]} {
      return [join $unit .]
    }
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# Find the gates and count every unit's registers
set problems {}
set kinds [dict create]
set gates {}
set spare_registers 0
set unit_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    dict set kinds $master_name [master_kind $master]
  }
  switch [dict get $kinds $master_name] {
    gate {
      lappend gates $inst
    }
    register {
      # Spare flops are no registers of the logic, and stay out of the figures
      if {[string match spare_* [$inst getName]]} {
        incr spare_registers
        continue
      }
      set unit [unit_of [$inst getName]]
      if {$unit eq ""} {
        lappend problems "register [plain_name [$inst getName]] belongs to no unit"
      } else {
        dict incr unit_registers $unit
      }
    }
  }
}
set register_count [tcl::mathop::+ 0 {*}[dict values $unit_registers]]
note "[llength $gates] clock gates and $register_count registers in [dict size $unit_registers] units"
if {[llength $gates] == 0} {
  fail "the layout holds no clock gate"
}

# Trace each gated clock to its registers
# The trace passes buffers and inverters and stops at a gate further down,
# whose registers are its own. Any other load or a port on a gated net is
# reported, because registers behind it would be missed.
set rows {}
foreach gate $gates {
  set gate_name [plain_name [$gate getName]]
  set output [$gate findITerm GCLK]
  set registers {}
  set inner 0
  set queue [expr {[$output getNet] eq "NULL" ? {} : [list [$output getNet]]}]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend problems "gate $gate_name drives the port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [dict get $kinds [[$inst getMaster] getName]]
      if {$kind eq "register" && $pin eq "CLK"} {
        lappend registers $inst
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        incr inner
      } elseif {$kind eq "buffer"} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      } else {
        lappend problems "gate $gate_name drives pin $pin of [plain_name [$inst getName]] ([[$inst getMaster] getName])"
      }
    }
  }
  if {[llength $registers] == 0} {
    lappend problems "gate $gate_name drives no register"
    continue
  }

  # Measure the distances and the spread of its registers
  lassign [centre $gate] gate_x gate_y
  set units {}
  set distances {}
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [centre $register] x y
    lappend xs $x
    lappend ys $y
    lappend distances [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set unit [unit_of [$register getName]]
    if {$unit ne "" && $unit ni $units} {
      lappend units $unit
    }
  }
  if {[llength $units] != 1} {
    lappend problems "gate $gate_name drives registers of [llength $units] units ([join $units {, }])"
    continue
  }
  lappend rows [list $gate_name [[$gate getMaster] getName] $gate_x $gate_y [lindex $units 0] [llength $registers] $inner \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Stop on any problem
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "clock_gate_report: FAIL: $problem"
  }
  if {[llength $problems] > 20} {
    puts "clock_gate_report: FAIL: [expr {[llength $problems] - 20}] more problems"
  }
  exit 1
}

# List the gates
set lines [list "Clock gates of [file tail $::env(INPUT_DEF)]" "" \
  "Locations are cell centres in um, distances Manhattan from the gate to each register's centre." \
  "The box is the spread of the register centres (x, y low and high)." \
  "Inner counts the clock gates that a gate clocks in turn, whose registers are listed with them." ""]
set format "%-42s %-18s %8s %8s %-20s %9s %5s %8s %8s %8s %8s %8s %8s"
lappend lines [format $format gate cell x y unit registers inner mean max box_x0 box_y0 box_x1 box_y1]
set rows [lsort -dictionary -index 4 [lsort -dictionary -index 0 $rows]]
set unit_sums [dict create]
foreach row $rows {
  lassign $row name cell x y unit count inner mean max x0 y0 x1 y1
  lappend lines [format "%-42s %-18s %8.3f %8.3f %-20s %9d %5d %8.2f %8.2f %8.3f %8.3f %8.3f %8.3f" \
    $name $cell $x $y $unit $count $inner $mean $max $x0 $y0 $x1 $y1]
  if {![dict exists $unit_sums $unit]} {
    dict set unit_sums $unit {0 0 0.0 0.0}
  }
  lassign [dict get $unit_sums $unit] unit_gates unit_gated distance_sum distance_max
  dict set unit_sums $unit [list [incr unit_gates] [incr unit_gated $count] [expr {$distance_sum + $mean * $count}] \
    [expr {max($distance_max, $max)}]]
}

# Sum each unit
lappend lines "" "Units" ""
set format "%-20s %6s %10s %10s %7s %9s %9s"
lappend lines [format $format unit gates gated registers share mean_um max_um]
foreach unit [lsort -dictionary [dict keys $unit_registers]] {
  set all [dict get $unit_registers $unit]
  if {[dict exists $unit_sums $unit]} {
    lassign [dict get $unit_sums $unit] unit_gates unit_gated distance_sum distance_max
    lappend lines [format "%-20s %6d %10d %10d %6.1f%% %9.2f %9.2f" $unit $unit_gates $unit_gated $all \
      [expr {100.0 * $unit_gated / $all}] [expr {$distance_sum / $unit_gated}] $distance_max]
  } else {
    lappend lines [format "%-20s %6d %10d %10d %6.1f%% %9s %9s" $unit 0 0 $all 0.0 - -]
  }
}

# Sum the block
set gated [tcl::mathop::+ {*}[lmap row $rows {lindex $row 5}]]
set inferred {}
set wrapped {}
foreach row $rows {
  if {[string first . [lindex $row 0]] < 0} {
    lappend inferred [lindex $row 5]
  } else {
    lappend wrapped [lindex $row 5]
  }
}
set parents [llength [lsearch -all -not [lmap row $rows {lindex $row 6}] 0]]
set distance_sum [tcl::mathop::+ {*}[lmap row $rows {expr {[lindex $row 5] * [lindex $row 7]}}]]
set distance_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 8}]]
lappend lines [format "%-20s %6d %10d %10d %6.1f%% %9.2f %9.2f" total [llength $rows] $gated $register_count \
  [expr {100.0 * $gated / $register_count}] [expr {$distance_sum / $gated}] $distance_max]
lappend lines "" "Totals" ""
lappend lines [format "%-50s %d" "clock gates" [llength $rows]]
lappend lines [format "%-50s %d" "  inferred by synthesis" [llength $inferred]]
lappend lines [format "%-50s %d" "  in the RTL" [llength $wrapped]]
lappend lines [format "%-50s %d" "gates that clock other gates" $parents]
lappend lines [format "%-50s %d" "registers" $register_count]
lappend lines [format "%-50s %d" "spare flops, left out" $spare_registers]
lappend lines [format "%-50s %d" "registers behind a gate" $gated]
lappend lines [format "%-50s %.1f%%" "share of registers behind a gate" [expr {100.0 * $gated / $register_count}]]
foreach {label group} [list "registers an inferred gate" $inferred "registers an RTL gate" $wrapped] {
  if {[llength $group] > 0} {
    lappend lines [format "%-50s %d / %.1f / %d" "$label, least / mean / most" [tcl::mathfunc::min {*}$group] \
      [expr {double([tcl::mathop::+ {*}$group]) / [llength $group]}] [tcl::mathfunc::max {*}$group]]
  }
}
lappend lines [format "%-50s %.2f um" "mean distance, gate to register" [expr {$distance_sum / $gated}]]
lappend lines [format "%-50s %.2f um" "largest distance, gate to register" $distance_max]

# Write the report
set report $::env(GATE_REPORT)
file mkdir [file dirname $report]
set channel [open $report.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $report.new $report
note "[llength $rows] gates drive $gated of $register_count registers ([format %.1f [expr {100.0 * $gated / $register_count}]]%), report in $report"
