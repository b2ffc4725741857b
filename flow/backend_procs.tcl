# Back-end helpers

# Read a report into a list of lines
proc report_lines {command} {
  tee -quiet -variable text $command
  return [split $text \n]
}

# Sum up the slack of one kind at one scene
# The worst slack counts every endpoint; the total and the count only those that fail.
proc slack_figures {scene delay {through {}}} {
  set command [list report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1000000]
  if {$through ne ""} {
    lappend command {*}$through
  }
  set worst Inf
  set total 0.0
  set failing 0
  foreach line [report_lines $command] {
    if {![regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack verdict]} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst == Inf} {
    utl::error FLW 104 "No $delay path was timed at $scene [join $through { }]."
  }
  return [list $worst $total $failing]
}

# Report setup, hold and shift-path hold at each scene
# Shift paths end at the scan inputs of the flops and the test enables of the
# clock gates, or start at the test ports.
proc timing_summary {stage} {
  global report_dir
  set shift_ends [get_pins -quiet {*/SI */SE}]
  set shift_starts [get_ports {scan_en test_mode scan_in*}]
  set lines [list [format "%-22s %-6s %12s %14s %8s" check scene "worst ps" "total ps" failing]]
  foreach scene {ss ff} {
    foreach {check delay through} [list setup max {} hold min {} \
        "shift hold to scan" min [list -to $shift_ends] "shift hold from ports" min [list -from $shift_starts]] {
      lassign [slack_figures $scene $delay $through] worst total failing
      lappend lines [format "%-22s %-6s %12.1f %14.1f %8d" $check $scene $worst $total $failing]
    }
  }
  set report [open $report_dir/${stage}_timing.rpt w]
  puts $report [join $lines \n]
  close $report
  puts "Timing after $stage:\n[join $lines \n]"
}

# Record the run time and peak memory of a stage
proc record_usage {stage} {
  global report_dir stage_start
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  if {![regexp -line {^VmHWM:\s+([0-9]+) kB} $status -> peak]} {
    utl::error FLW 100 "The stage's peak memory is not in /proc/self/status."
  }
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set line [format "%-8s wall %8.1f s   peak memory %8.1f MB" $stage $seconds [expr {$peak / 1024.0}]]
  set report [open $report_dir/${stage}_usage.rpt w]
  puts $report $line
  close $report
  puts "Usage: $line"
}

# Read the total overflow from a global routing log
proc gcell_overflow {log} {
  if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} $log -> horizontal vertical total]} {
    utl::error FLW 101 "The global routing log has no final congestion report."
  }
  return $total
}

# Count the violations in a router DRC report
proc drc_count {file} {
  if {![file exists $file]} {
    utl::error FLW 102 "The router wrote no DRC report $file."
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Check the constraints once the tree is built
# With the port budgets counted from a register's clock pin, the timer lists
# each input that drives nothing as an unconstrained endpoint; only those may stay.
proc check_tree_constraints {stage} {
  global report_dir block
  set loadless {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend loadless [$bterm getName]
    }
  }
  tee -quiet -file $report_dir/${stage}_check_setup.rpt {check_setup -verbose}
  set channel [open $report_dir/${stage}_check_setup.rpt]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set waived 0
  set section ""
  foreach line $lines {
    set item [string trim $line]
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
      if {$section ne "unconstrained endpoints"} {
        lappend faults $line
      }
    } elseif {$section eq "unconstrained endpoints" && $item ne ""} {
      if {$item in $loadless} {
        incr waived
      } else {
        lappend faults "unconstrained endpoint $item"
      }
    } elseif {$item ne ""} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 103 "check_setup found gaps in the constraints:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Constraints: check_setup is clean, but for $waived inputs that drive nothing."
}

# Read the constraints again on the present wires
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. Picked before the wires had parasitics, it
# arrived 5 ps later than the mean at FF, and the flow saw the port hold paths
# 7 ps better than sign-off. Reading again drops the test inputs' clk_fab delay
# for one line (STA-9738), which the next line restores; any other message stops.
proc read_constraints_on_wires {stage} {
  global flow_sdc
  tee -variable sdc_messages [list read_sdc $flow_sdc]
  set sdc_faults [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_messages]
  set sdc_faults [lsearch -all -inline -not $sdc_faults {*STA-9738*}]
  if {[llength $sdc_faults] > 0} {
    utl::error FLW 105 "The constraints gave [llength $sdc_faults] messages on the $stage wires:\n[join $sdc_faults \n]"
  }
  puts "Constraints: read again on the $stage wires."
}

# Repair hold with the delay cells freed for this repair alone
# The stages in hold_repair_missed_stages pad only the ends that miss the
# margin, which the layout hooks provide.
proc repair_hold {margin stage} {
  global hold_cells hold_repair_missed_stages
  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  if {$stage in $hold_repair_missed_stages} {
    if {[info commands repair_hold_missed] eq ""} {
      utl::error FLW 106 "The $stage stage repairs only missed hold ends, and no layout hook offers that."
    }
    repair_hold_missed $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
  if {[llength $hold_cells] > 0} {
    set_dont_use $hold_cells
  }
}
