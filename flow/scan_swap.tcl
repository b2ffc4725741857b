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

# Check the clock gates' test enable
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {[string match ICG* [[$inst getMaster] getName]] && $enable ne "NULL" && [$enable getNet] ne $enable_net} {
    utl::warn FLW 63 "Clock gate [$inst getName] does not take $scan_enable_port on SE."
  }
}

# Report the swap
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped flops  $swapped"
puts $report "kept flops     [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "Scan swap: $swapped flops swapped, [llength $kept] kept: [lsort $kept]"

write_db $::env(OUTPUT_DB)
