# Hold delay at the core inputs, split into its parts

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
foreach name {PORT_HOLD_SPEF PORT_HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 210 "The environment variable $name is not set."
  }
}
read_spef $::env(PORT_HOLD_SPEF)
read_constraints_on_wires port_hold
set uncertainty 8.0

proc arrival_pair {scene pin} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 211 "No rising clk_core arrival at [get_full_name $pin] in scene $scene."
  }
  return [list $early $late]
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# Find the reference register of the budgets and the mean arrival
# The budgets count from the register that at_mean_arrival names, at its
# early arrival; the mean is the midway arrival over every register.
set reference [lindex [at_mean_arrival clk_core] 3]
set means [dict create]
foreach scene {ss ff} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    lassign [arrival_pair $scene $pin] early late
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  dict set means $scene [expr {$sum / $count}]
}
puts "Port hold: reference [get_full_name $reference], mean midway arrival\
  [format %.1f [dict get $means ss]] ps at SS and [format %.1f [dict get $means ff]] ps at FF."

# Split each input's hold path
# need is what the clocks, the uncertainty, the hold time and the repair's
# margin ask of the path from the pin; the path's own cells and wires give the
# rest, and the hold cells make up the difference.
set groups {pass_in "pass_in_data* pass_in_valid" track "track0_* track1_*"}
set lines {}
lappend lines "Hold at the clk_core inputs on [file tail $::env(PORT_HOLD_SPEF)], ps"
lappend lines "Reference register [get_full_name $reference]; repair margin $repair_hold_margin ps."
lappend lines ""
set header [format "%-8s %-5s %-8s %-18s %7s %7s %7s %7s %7s %7s %7s %7s %7s %5s" group scene bit port "OCV" "skew" \
  "ref" "unc" "hold" "margin" "need" "own" "cells" "count"]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach {group patterns} $groups {
  foreach scene {ss ff} {
    lassign [arrival_pair $scene $reference] reference_early reference_late
    set reference_mid [expr {($reference_early + $reference_late) / 2}]
    set rows {}
    foreach port [get_ports $patterns] {
      set ends [find_timing_paths -path_delay min -scenes $scene -from $port -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set path_end [lindex $ends 0]
      set end_pin [$path_end pin]
      set register [get_full_name [get_cells -of_objects $end_pin]]
      lassign [arrival_pair $scene [get_pins $register/CLK]] capture_early capture_late
      set capture_mid [expr {($capture_early + $capture_late) / 2}]
      set mean [dict get $means $scene]
      set ocv [expr {($capture_late - $capture_mid) + ($reference_mid - $reference_early)}]
      set skew [expr {$capture_mid - $mean}]
      set offset [expr {$mean - $reference_mid}]
      set hold_time [picoseconds [$path_end margin]]
      set need [expr {$ocv + $skew + $offset + $uncertainty + $hold_time + $repair_hold_margin}]

      # Add up the hold cells on the path
      set cells 0.0
      set count 0
      set previous ""
      foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [picoseconds [$point arrival]]
        if {$previous ne "" && [get_property $pin direction] eq "output" &&
            [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
          set cells [expr {$cells + $arrival - $previous}]
          incr count
        }
        set previous $arrival
      }
      set total [expr {[picoseconds [$path_end data_arrival_time]] - $reference_early}]
      set own [expr {$total - $cells}]
      lappend rows [list [get_full_name $port] $ocv $skew $offset $hold_time $need $own $cells $count]
    }
    if {[llength $rows] == 0} {
      utl::error FLW 212 "No hold path from the $group inputs at $scene."
    }

    # Give the worst bit and the typical one
    set sorted [lsort -real -decreasing -index 5 $rows]
    set worst [lindex $sorted 0]
    set typical [lindex $sorted [expr {[llength $sorted] / 2}]]
    foreach {label row} [list worst $worst typical $typical] {
      lassign $row port ocv skew offset hold_time need own cells count
      lappend lines [format "%-8s %-5s %-8s %-18s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5d" $group $scene \
        $label $port $ocv $skew $offset $uncertainty $hold_time $repair_hold_margin $need $own $cells $count]
    }
    set all_cells [tcl::mathop::+ {*}[lmap row $rows {lindex $row 8}]]
    lappend lines [format "%-8s %-5s %d inputs, %d hold cells on their worst paths" $group $scene [llength $rows] $all_cells]
  }
}
lappend lines ""
lappend lines "OCV: the capture register's late and the reference's early spread. skew: the capture register's midway"
lappend lines "arrival against the mean. ref: the mean against the reference's midway arrival. need: their sum with"
lappend lines "the uncertainty, the hold time and the margin. own: the path's delay from the reference's early arrival"
lappend lines "without the hold cells. cells: the hold cells' delay and count on the worst path of that input."

set channel [open $::env(PORT_HOLD_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
