# Floorplan and scan check

foreach name {PLACED_DEF START_DEF} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: the environment variable $name is not set"
    exit 2
  }
}
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Targets
set target_aspect 1.5
set aspect_tolerance 0.02
set target_utilization 53.0
set utilization_tolerance 2.0
set target_banks [dict get {jet_finder 8 jet_finder_eta20 10} $design]
set target_orientations {R0 MX}
set target_chains 16
set target_chain_split {clk_core 14 clk_fab 2}
set target_layers {M2 M7}
set target_sides {
  west {track0_* track1_* clk_core rst_core_n}
  east {result_* ahb_* scan_* test_mode clk_fab rst_fab_n}
  south {pass_in_*}
  north {pass_out_*}
}

# Count and print each result
set passed 0
set failed 0
proc judge {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: pass: $text"
  } else {
    incr failed
    puts "check_floorplan: FAIL: $text"
  }
}

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Check the settings
judge [expr {abs($core_aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  "settings give a core aspect of $core_aspect"
judge [expr {abs(100.0 * $core_utilization - $target_utilization) <= $utilization_tolerance}] \
  "settings give a starting utilization of [expr {100.0 * $core_utilization}] %"
judge [expr {$signal_layers eq [join $target_layers -]}] "settings route signals on $signal_layers"
judge [expr {$scan_chain_count == $target_chains}] "settings ask for $scan_chain_count chains"
judge [expr {$scan_clock_chains eq $target_chain_split}] "settings share the chains by clock as $scan_clock_chains"

# Check the core aspect
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  "core is [um [$core dx]] x [um [$core dy]] um, aspect [format %.3f $aspect]"

# Check a frozen outline
if {[info exists frozen_core]} {
  lassign $frozen_core frozen_width frozen_height
  judge [expr {[$core dx] == round($frozen_width * $dbu) && [$core dy] == round($frozen_height * $dbu)}] \
    "core keeps the frozen outline of $frozen_width x $frozen_height um"
}

# Check the starting utilization
# It counts the cells after the scan swap, before any repair, and the macros.
set start_area 0.0
set channel [open $::env(START_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      judge 0 "starting design names an unknown cell $master_name"
      continue
    }
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $channel
set utilization [expr {100.0 * $start_area / ([um [$core dx]] * [um [$core dy]])}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  "starting utilization is [format %.1f $utilization] %"

# Check the macros and their keep-outs
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {g_bank[\[_.]?([0-9]+)} [string map {\\ {}} [$inst getName]] -> bank]} {
      judge 0 "macro [$inst getName] is no bank"
      continue
    }
    lappend banks [list $bank $inst]
  }
}
set groups [expr {[llength $banks] / 2}]
judge [expr {[llength $banks] == $target_banks}] "[llength $banks] banks in two rows of $groups (wanted $target_banks)"
set rows [$block getRows]
lassign $macro_halo halo_x halo_y
foreach item $banks {
  lassign $item bank inst
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] in $target_orientations}] \
    "bank $bank stands in [$inst getOrient], one of [join $target_orientations { or }]"
  set wanted [expr {$bank < $groups ? "R0" : "MX"}]
  set pin_box [[$inst findITerm dout1\[0\]] getBBox]
  set facing [expr {$bank < $groups ? [$pin_box yMax] == [$box yMax] : [$pin_box yMin] == [$box yMin]}]
  judge [expr {[$inst getOrient] eq $wanted && $facing}] \
    "bank $bank stands in [$inst getOrient] (wanted $wanted), its pins [expr {$facing ? "facing" : "away from"}] the channel"

  # The halo box holds the keep-out on each side
  set halo [$inst getHalo]
  set keepout_ok [expr {$halo ne "NULL" &&
    [$halo xMin] == round($halo_x * $dbu) && [$halo xMax] == round($halo_x * $dbu) &&
    [$halo yMin] == round($halo_y * $dbu) && [$halo yMax] == round($halo_y * $dbu)}]
  judge $keepout_ok "bank $bank keeps out cells $halo_x um at its sides and $halo_y um above and below"
  set outer [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  set blocked 0
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $outer 2] && [$row_box xMax] > [lindex $outer 0] &&
        [$row_box yMin] < [lindex $outer 3] && [$row_box yMax] > [lindex $outer 1]} {
      incr blocked
    }
  }
  judge [expr {$blocked == 0}] "no placement row runs under bank $bank or its keep-out"
  foreach other_item $banks {
    lassign $other_item other other_inst
    if {$other == $bank + $groups} {
      judge [expr {[[$other_inst getBBox] xMin] == [$box xMin] && [[$other_inst getBBox] yMin] > [$box yMax]}] \
        "bank $other stands above bank $bank"
    }
    if {$other == $bank + 1 && $other % $groups != 0} {
      judge [expr {[[$other_inst getBBox] xMin] > [$box xMax]}] "bank $other stands east of bank $bank"
    }
  }
}

# Check the pin sides and the pass bus
set die [$block getDieArea]
dict for {side patterns} $target_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set edge [switch $side {
      west {expr {[$box xMin] == [$die xMin]}}
      east {expr {[$box xMax] == [$die xMax]}}
      south {expr {[$box yMin] == [$die yMin]}}
      north {expr {[$box yMax] == [$die yMax]}}
    }]
    if {!$edge} {
      lappend wrong $name
    }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] "$count pins on the $side edge[expr {[llength $wrong] ? ", but [lrange $wrong 0 4]" : ""}]"
}
set misaligned 0
set bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^pass_in_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set partner [$block findBTerm "pass_out_data\[$bit\]"]
    incr bits
    if {$partner eq "NULL" || [[$partner getBBox] xCenter] != [[$bterm getBBox] xCenter]} {
      incr misaligned
    }
  }
}
judge [expr {$bits > 0 && $misaligned == 0}] "$bits pass outputs, $misaligned not straight above their inputs"

# Check the pin layers
set low [[[$db getTech] findLayer [lindex $target_layers 0]] getRoutingLevel]
set high [[[$db getTech] findLayer [lindex $target_layers 1]] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && ($level < $low || $level > $high)} {
        lappend outside [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $outside] == 0}] "signal pins lie on [join $target_layers { to }]"

# Trace a clock pin back to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [$inst findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Find the scan inputs and outputs that a net reaches through buffers and inverters
proc chain_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

# Trace the scan chains
set on_chain [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match ${spare_prefix}* [$inst getName]]} {
    incr scan_flops
  }
}
set chain_clocks {}
dict for {clock count} $scan_clock_chains {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set lengths [dict create]
set chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    judge 0 "chain $chain has no scan input"
    continue
  }
  set clocks {}
  set length 0
  set end ""
  set loads [chain_loads [$port getNet]]
  while {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    if {[dict exists $on_chain $load] || $length > $scan_flops} {
      break
    }
    dict set on_chain $load $chain
    incr length
    set clock [clock_root [$load findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set loads [chain_loads [[$load findITerm QN] getNet]]
  }
  set wanted [lindex $chain_clocks $chain]
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1 && [lindex $clocks 0] eq $wanted}]
  judge $ok "chain $chain runs from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}] through $length flops on [join $clocks {, }] (wanted $wanted)"
  incr chains $ok
  dict lappend lengths $wanted $length
}
judge [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops are on a chain"

# Check that each clock's flops are shared out evenly
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  judge [expr {$longest - $shortest <= 1}] "the $clock chains hold $shortest to $longest flops"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
