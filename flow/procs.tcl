# Layout helpers

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Check the constraints against the design
# Before the chains are stitched, undriven scan inputs are the only endpoints
# that may stay unconstrained.
proc check_constraints {stage {scan_state stitched}} {
  global report_dir
  tee -quiet -file $report_dir/${stage}_check_setup.rpt {check_setup -verbose}
  set channel [open $report_dir/${stage}_check_setup.rpt]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set waived 0
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
      if {!($scan_state eq "unstitched" && $section eq "unconstrained endpoints")} {
        lappend faults $line
      }
    } elseif {$scan_state eq "unstitched" && $section eq "unconstrained endpoints" && [string trim $line] ne ""} {
      if {[string match */SI [string trim $line]]} {
        incr waived
      } else {
        lappend faults "unconstrained endpoint [string trim $line]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 3 "check_setup found gaps in the constraints:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Constraints: check_setup is clean[expr {$waived ? ", but for $waived unstitched scan inputs" : ""}]."
}

# Find the bank of an SRAM instance
proc bank_index {name} {
  global bank_pattern
  set name [string map {\\ {}} $name]
  if {[regexp $bank_pattern $name -> bank]} {
    return [scan $bank %d]
  }
  return -1
}

proc find_banks {} {
  global sram_master
  set banks [dict create]
  set sram_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] ne $sram_master} {
      utl::error FLW 10 "Macro [$inst getName] of [$master getName] is not an SRAM bank."
    }
    incr sram_count
    set bank [bank_index [$inst getName]]
    if {$bank < 0} {
      utl::error FLW 11 "SRAM [$inst getName] has no bank index in its name."
    }
    if {[dict exists $banks $bank]} {
      utl::error FLW 12 "Bank $bank appears twice: [[dict get $banks $bank] getName] and [$inst getName]."
    }
    dict set banks $bank $inst
  }
  if {$sram_count == 0 || $sram_count % 2 != 0} {
    utl::error FLW 13 "Found $sram_count SRAMs; the banks come in two rows of equal length."
  }
  for {set bank 0} {$bank < $sram_count} {incr bank} {
    if {![dict exists $banks $bank]} {
      utl::error FLW 14 "Bank $bank is missing among $sram_count SRAMs."
    }
  }
  return $banks
}

# Name the ports of a bus in bit order
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index] && $bus eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 20 "No port matches $base."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Tell whether a flop stays out of scan
proc scan_excluded {name} {
  global scan_exclude_patterns
  set name [string map {\\ {}} $name]
  foreach pattern $scan_exclude_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are crossed by their clock or only input.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clock_input ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
        if {[[$pin getMTerm] getName] eq "CLK"} {
          set clock_input $pin
        }
      }
    }
    if {$clock_input ne ""} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Find the sliced registers by name
# Synthesis may escape the brackets or turn them and the dots into other
# separators, and adds a suffix after the bit, so each part is matched loosely.
proc slice_registers {} {
  set bank_part {g_bank[\[_.]?([0-9]+)[\]_.]*u_update[./_]}
  set bit_part {(?:_reg)?[\[_.]?([0-9]+)[\]_]*(?:\$.*|_reg.*)?$}
  set update_pattern "^${bank_part}(read_data_q|write_data_q|sum_q|sum_d1_q|sum_d2_q)${bit_part}"
  set row_pattern "^u_scan\[./_\]row_q${bit_part}"
  set pass_pattern "^u_pass\[./_\](stage1_q|stage2_q)${bit_part}"
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ {} / .} [$inst getName]]
    if {[regexp $update_pattern $name -> bank register bit]} {
      lappend registers [list $register [scan $bank %d] [scan $bit %d] $inst]
    } elseif {[regexp $row_pattern $name -> bit]} {
      lappend registers [list row_q -1 [scan $bit %d] $inst]
    } elseif {[regexp $pass_pattern $name -> register bit]} {
      lappend registers [list $register -1 [scan $bit %d] $inst]
    }
  }
  return $registers
}

# Count the rows that staggered slots need
# A flop is wider than the pitch of the SRAM data pins, so neighbouring bits
# take turns over this many rows.
proc slice_stagger {sram_master_object flop_width} {
  global site_width
  set pins {}
  foreach mterm [$sram_master_object getMTerms] {
    if {[regexp {^dout1\[([0-9]+)\]$} [$mterm getName] -> bit]} {
      lappend pins [list $bit [microns [[$mterm getBBox] xCenter]]]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set pitch Inf
  foreach this [lrange $pins 0 end-1] next [lrange $pins 1 end] {
    set pitch [expr {min($pitch, abs([lindex $next 1] - [lindex $this 1]))}]
  }
  return [expr {int(ceil(($flop_width + $site_width) / $pitch - 1e-6))}]
}

# Find the scan twin of a flop master
proc scan_twin {master} {
  global scan_flop_pattern scan_twin_format
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
    return [[ord::get_db] findMaster [format $scan_twin_format $drive $flavour]]
  }
  return $master
}
