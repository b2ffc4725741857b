# Scan stitch

source [file join [file dirname [info script]] setup.tcl]

# Collect the scan flops by clock
set domains [dict create]
set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }

  # Spare flops stay out of the chains, with their clocks tied
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 80 "Scan flop [$inst getName] has no clock from a port."
  }
  dict lappend domains $clock [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
  incr scan_count
}

# Check the chain count of each clock
set given 0
dict for {clock count} $scan_clock_chains {
  incr given $count
}
if {$given != $scan_chain_count} {
  utl::error FLW 81 "The clocks take $given chains, not $scan_chain_count."
}
dict for {clock flops} $domains {
  if {![dict exists $scan_clock_chains $clock]} {
    utl::error FLW 84 "[llength $flops] scan flops run on $clock, which has no chains."
  }
}

# Order the flops of each clock by location
# Flops run through horizontal bands in turn, east to west and back, and each
# chain takes the next equal share of that order.
set chains {}
set band [dbu $scan_chain_band]
dict for {clock count} $scan_clock_chains {
  if {![dict exists $domains $clock] || [llength [dict get $domains $clock]] < $count} {
    utl::error FLW 85 "$clock has too few scan flops for $count chains."
  }
  set ordered {}
  foreach flop [dict get $domains $clock] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set length [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $length / $count}]
    set last [expr {($chain + 1) * $length / $count - 1}]
    set flops {}
    foreach flop [lrange $ordered $first $last] {
      lappend flops [lindex $flop 0]
    }
    lappend chains [list $clock $flops]
  }
}

# Find or make the net on a pin
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Remove the tie-off that drove a scan output
# Ties, buffers and inverters that no longer drive anything go, back to the
# first net that still has loads.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      utl::warn FLW 86 "[$driver getName] drove a scan output and now drives nothing."
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch each chain from its scan input to its scan output
# The scan outputs stand tied low in the netlist until here.
set report [open $report_dir/scan_chains.rpt w]
puts $report "SDFH has only QN, so each flop holds the inverse of the one before it, and"
puts $report "scan_out gives the inverse of the last flop. A flop marked inverted holds the"
puts $report "inverse of the bit shifted in at scan_in."
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 82 "The design lacks $scan_in_port\[$index\] or $scan_out_port\[$index\]."
  }
  set net [port_net $in_port]
  puts $report "\nchain $index  clock $clock  length [llength $flops]"
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [pin_net [$inst findITerm QN]]
    puts $report [format "  %5d %-9s %s" $position [expr {$position % 2 ? "inverted" : ""}] [$inst getName]]
    incr position
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  remove_dead_drivers $old_net
  $out_port connect $net
  incr index
}
close $report

# Check that every scan flop is on a chain
set loose {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && ![[$inst getMaster] isBlock] && [$scan_input getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 83 "[llength $loose] scan flops are on no chain, such as [lindex $loose 0]."
}
set summary {}
foreach chain $chains {
  lappend summary "[lindex $chain 0]:[llength [lindex $chain 1]]"
}
puts "Scan stitch: $scan_count flops in [llength $chains] chains, [join $summary {, }]."
check_constraints scan_stitch

write_db $::env(OUTPUT_DB)
