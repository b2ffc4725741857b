# Clock insertion report

# Check the report's name
if {![info exists clock_report_file]} {
  error "clock_report.tcl: set clock_report_file first"
}

# Read the late rising arrival at one clock pin
# Times are in the session's unit, and the trees must be built and propagated.
proc clock_pin_arrival {scene clock pin} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
    error "clock_report.tcl: no rising arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# Sort the clock pins of each clock into registers and SRAMs
# Clock gates are no sinks of the tree and are left out. An SRAM's write clock
# has no clock-to-output arc, so the SRAMs' clock pins are found on the macros.
set clock_sinks [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate] && ![get_property $cell is_macro]} {
      dict lappend clock_sinks [list $name registers] $pin
    }
  }
  if {![dict exists $clock_sinks [list $name registers]]} {
    error "clock_report.tcl: $name reaches no register"
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "is_macro == 1" *]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    foreach clock [get_property $pin clocks] {
      dict lappend clock_sinks [list [get_property $clock name] srams] $pin
    }
  }
}

# Measure each group at each scene
set lines [list [format "%-10s %-6s %-10s %6s %9s %9s %9s %9s" clock scene sinks count "min" "max" "mean" "spread"]]
set means [dict create]
foreach scene_object [get_scenes] {
  set scene [get_name $scene_object]
  foreach key [lsort [dict keys $clock_sinks]] {
    lassign $key clock group
    set pins [dict get $clock_sinks $key]
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [clock_pin_arrival $scene $clock $pin]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means [list $clock $scene $group] $mean
    lappend lines [format "%-10s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" \
      $clock $scene $group [llength $pins] $low $high $mean [expr {$high - $low}]]
  }
}

# Compare the SRAMs with the registers of their clock
lappend lines ""
foreach key [lsort [dict keys $means]] {
  lassign $key clock scene group
  if {$group eq "srams"} {
    set offset [expr {[dict get $means $key] - [dict get $means [list $clock $scene registers]]}]
    lappend lines [format "%-10s %-6s SRAM mean minus register mean %9.1f" $clock $scene $offset]
  }
}

set channel [open $clock_report_file w]
puts $channel [join $lines \n]
close $channel
puts "Clock report in $clock_report_file:\n[join $lines \n]"
