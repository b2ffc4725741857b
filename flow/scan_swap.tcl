# Scan swap

source [file join [file dirname [info script]] setup.tcl]

# Find the scan enable
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  utl::error FLW 60 "The design has no port $scan_enable_port."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap each flop for its scan twin
# The twin has two more pins, so a new instance takes the old one's name and nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    lappend kept $name
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    utl::error FLW 61 "[$master getName] has no scan twin."
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

# Check what is left
set left {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  utl::error FLW 62 "[llength $left] flops were not swapped, such as [lindex $left 0]."
}

# Put scan_en on every clock gate's test enable
# Synthesis ties the test enable of the gates that it infers low. In shift the
# gate must pass every edge, so that the registers behind it shift.
set gates 0
set moved_gates 0
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    utl::error FLW 63 "Clock gate [$inst getName] has no test enable."
  }
  set net [$enable getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
    $enable disconnect
  }
  $enable connect $enable_net
  incr moved_gates
}

# Remove the tie cells that drove nothing else
set removed_ties 0
dict for {name net} $tie_nets {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed_ties
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $scan_enable_port put on the test enable of $moved_gates of $gates clock gates, $removed_ties tie cells removed."

# Report the swap
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped flops  $swapped"
puts $report "kept flops     [llength $kept]"
puts $report "clock gates    $gates, of which $moved_gates took $scan_enable_port on SE here"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "Scan swap: $swapped flops swapped, [llength $kept] kept: [lsort $kept]"

write_db $::env(OUTPUT_DB)
