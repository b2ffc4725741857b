# Hold ends near the margin, with the spares beside them

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
foreach name {HOLD_MODE HOLD_SPEF_SS HOLD_SPEF_FF HOLD_FLOW_SPEF HOLD_LIMIT SPARE_TABLE HOLD_TABLE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 220 "The environment variable $name is not set."
  }
}
set mode $::env(HOLD_MODE)
set limit $::env(HOLD_LIMIT)
set dbu_per_um [$block getDbUnitsPerMicron]

# Name the class of a hold path
# The classes and their order are those of the hold buffer table.
proc top_unit {name} {
  lindex [split $name .] 0
}

proc path_class {start_pin end_pin} {
  set start_port [get_property $start_pin is_port]
  set end_port [get_property $end_pin is_port]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  if {[string match pass_* $start_name] || [string match pass_* $end_name] || [string match u_pass.* $end_name]} {
    return "pass bus"
  }
  if {$start_port || $end_port} {
    return "other ports"
  }
  set end_inst [[ord::get_db_block] findInst [get_full_name [get_property $end_pin instance]]]
  if {[[$end_inst getMaster] isBlock]} {
    return "SRAM inputs"
  }
  if {[get_property $end_pin lib_pin_name] in {SI SE}} {
    return "scan paths"
  }
  set start_unit [top_unit [get_full_name [get_property $start_pin instance]]]
  set end_unit [top_unit [get_full_name [get_property $end_pin instance]]]
  return [expr {$start_unit eq $end_unit ? "register to register, one unit" : "register to register, two units"}]
}

# Find a pin's place in microns: a cell's origin, or a port's pin shape
proc pin_place {pin} {
  global block dbu_per_um
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {[$box xMin] / $dbu_per_um}] [expr {[$box yMin] / $dbu_per_um}]]
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]]
}

# Read the spare table and note which spares stand unused
# A spare is unused while every input but a flop's clock sits on its cluster's
# tie nets.
set channel [open $::env(SPARE_TABLE)]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set free_buffers {}
set free_inverters [dict create]
foreach row $rows {
  lassign [split $row \t] name master x y orient cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 221 "The spare $name of the table is not in the layout."
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${spare_prefix}${cluster}_* [$net getName]]} {
      set tied 0
    }
  }
  if {!$tied} {
    continue
  }
  if {[string match BUF* $master]} {
    lappend free_buffers [list $name $x $y]
  } elseif {[string match INV* $master]} {
    dict lappend free_inverters $cluster [list $name $x $y]
  }
}
set free_pairs {}
dict for {cluster inverters} $free_inverters {
  if {[llength $inverters] >= 2} {
    lassign [lindex $inverters 0] name x y
    lappend free_pairs [list $cluster $x $y]
  }
}
puts "hold_ends: [llength $free_buffers] unused spare buffers, [llength $free_pairs] clusters with two unused inverters"

proc nearest {places x y} {
  set best {}
  set best_distance Inf
  foreach place $places {
    lassign $place name place_x place_y
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  return [list $best $best_distance]
}

# Collect the hold ends under the limit at each scene, on sign-off's parasitics
read_spef -corner ss $::env(HOLD_SPEF_SS)
read_spef -corner ff $::env(HOLD_SPEF_FF)
read_constraints_on_wires hold_ends
set ends [dict create]
foreach scene {ss ff} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
  puts "hold_ends: $mode, [llength $paths] hold ends under $limit ps at $scene"
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end [get_full_name $end_pin]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $end_pin] 0] slack]
    lassign [pin_place $end_pin] x y
    dict set ends [list $scene $end] [list [path_class $start_pin $end_pin] $x $y [get_property $path slack] $setup]
  }
}

# Time each end that a metal-only change served, and the worst setup path
# through the net that now also drives its spare, on sign-off's parasitics
if {[info exists ::env(HOLD_USED)] && $::env(HOLD_USED) ne ""} {
  set channel [open $::env(HOLD_USED)]
  set used_rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set touched [open [file rootname $::env(HOLD_TABLE)]_touched.tsv w]
  puts $touched [join {mode end hold_ss_ps hold_ff_ps setup_ss_ps net net_setup_ss_ps} \t]
  foreach row $used_rows {
    lassign [split $row \t] spares kind cluster end net new_net
    set pin [get_pins $end]
    set figures {}
    foreach {scene delay} {ss min ff min ss max} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
      if {$path eq ""} {
        utl::error FLW 222 "No $delay path to $end at $scene."
      }
      lappend figures [format %.2f [get_property $path slack]]
    }
    set path [lindex [find_timing_paths -path_delay max -scenes ss -through [get_nets $net]] 0]
    if {$path eq ""} {
      utl::error FLW 223 "No setup path through $net at ss."
    }
    puts $touched [join [list $mode $end {*}$figures $net [format %.2f [get_property $path slack]]] \t]
  }
  close $touched
  puts "hold_ends: [llength $used_rows] served ends of mode $mode in [file rootname $::env(HOLD_TABLE)]_touched.tsv"
}

# Time the same ends on the flow's own extraction
read_spef $::env(HOLD_FLOW_SPEF)
read_constraints_on_wires hold_ends_flow

# Write the table
set channel [open $::env(HOLD_TABLE) w]
puts $channel [join {mode scene end class x_um y_um signoff_ps flow_ps setup_ss_ps buffer buffer_um inverters inverters_um} \t]
dict for {key value} $ends {
  lassign $key scene end
  lassign $value class x y slack setup
  set pin [get_pins -quiet $end]
  if {[llength $pin] == 0} {
    set pin [get_ports $end]
  }
  set flow_slack [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0] slack]
  lassign [nearest $free_buffers $x $y] buffer buffer_distance
  lassign [nearest $free_pairs $x $y] pair pair_distance
  puts $channel [join [list $mode $scene $end $class [format %.3f $x] [format %.3f $y] [format %.2f $slack] \
    [format %.2f $flow_slack] [format %.2f $setup] $buffer [format %.1f $buffer_distance] $pair \
    [format %.1f $pair_distance]] \t]
}
close $channel
puts "hold_ends: [dict size $ends] ends of mode $mode in $::env(HOLD_TABLE)"
