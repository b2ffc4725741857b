# Spares for the hold ends of the finished layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
foreach name {ECO_SPEF SPARE_TABLE METAL_EDITS METAL_HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 230 "The environment variable $name is not set."
  }
}
set dbu_per_um [$block getDbUnitsPerMicron]

# Time the layout on sign-off's own parasitics
foreach {scene spef} $::env(ECO_SPEF) {
  read_spef -corner $scene $spef
}
read_constraints_on_wires metal_hold
timing_summary metal_hold_before

# Find the unused spares
# A spare is free while each of its inputs sits on its cluster's tie nets.
set channel [open $::env(SPARE_TABLE)]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set free_buffers {}
set free_inverters [dict create]
foreach row $rows {
  lassign [split $row \t] name master x y orient cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 231 "The spare $name of $::env(SPARE_TABLE) is not in the layout."
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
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
  if {[string match $metal_hold_buffer* $master]} {
    lappend free_buffers [list $name $cluster $x $y]
  } elseif {[string match $metal_hold_inverter* $master]} {
    dict lappend free_inverters $cluster [list $name $cluster $x $y]
  }
}
puts "Metal hold: [llength $free_buffers] free spare buffers, [dict size $free_inverters] clusters with free inverters."

# Collect the ends under the margin, worst first
set ends [dict create]
foreach scene {ss ff} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $metal_hold_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name]} {
      dict set ends $name [dict create pin $pin ss Inf ff Inf]
    }
    dict set ends $name $scene $slack
  }
}
set order [lsort -real -index 1 [lmap name [dict keys $ends] {
  list $name [expr {min([dict get $ends $name ss], [dict get $ends $name ff])}]
}]]
puts "Metal hold: [llength $order] hold ends under $metal_hold_margin ps."

# Take the nearest free spare for each end
# A buffer is taken unless two inverters of one cluster stand clearly nearer.
# An end that has no free spare within reach, or too little setup slack for
# one, stops the stage.
proc take_nearest {places x y} {
  global metal_hold_reach
  set best -1
  set best_distance Inf
  set index 0
  foreach place $places {
    lassign $place name cluster place_x place_y
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0 || $best_distance > $metal_hold_reach} {
    return {}
  }
  return [list $best $best_distance]
}

set edits {}
set table {}
set faults {}
set count 0
foreach item $order {
  set name [lindex $item 0]
  set pin [dict get $ends $name pin]
  if {[get_property $pin is_port]} {
    lappend faults "$name is a port, which a spare cannot serve here"
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0] slack]
  if {$setup < $metal_hold_setup_room} {
    lappend faults "$name has $setup ps of setup slack at ss, under the $metal_hold_setup_room ps that a spare may take"
    continue
  }
  incr count
  set new_net ${metal_hold_prefix}$count
  set pairs {}
  dict for {pair_cluster inverters} $free_inverters {
    if {[llength $inverters] >= 2} {
      lappend pairs [lindex $inverters 0]
    }
  }
  set buffer [take_nearest $free_buffers $x $y]
  set pair [take_nearest $pairs $x $y]
  if {$buffer eq "" && $pair eq ""} {
    lappend faults "$name has no free spare buffer or inverter pair within $metal_hold_reach um"
    continue
  }
  if {$pair eq "" || ($buffer ne "" && [lindex $buffer 1] <= [lindex $pair 1] + $metal_hold_buffer_preference)} {
    lassign $buffer index distance
    lassign [lindex $free_buffers $index] spare cluster
    set free_buffers [lreplace $free_buffers $index $index]
    set spares [list $spare]
    set kind buffer
    lappend edits [list metal_connect $spare A [$net getName]] [list metal_connect $spare Y $new_net]
  } else {
    lassign $pair index distance
    set cluster [lindex $pairs $index 1]
    set inverters [dict get $free_inverters $cluster]
    set spares [lmap inverter [lrange $inverters 0 1] {lindex $inverter 0}]
    dict set free_inverters $cluster [lrange $inverters 2 end]
    set kind "inverter pair"
    lassign $spares first second
    lappend edits [list metal_connect $first A [$net getName]] [list metal_connect $first Y ${new_net}_middle] \
      [list metal_connect $second A ${new_net}_middle] [list metal_connect $second Y $new_net]
  }
  lappend edits [list metal_endpoint [$inst getName] [[$iterm getMTerm] getName] $new_net]
  lappend table [join [list [join $spares ,] $kind $cluster $name [$net getName] $new_net \
    [format %.2f [dict get $ends $name ss]] [format %.2f [dict get $ends $name ff]] [format %.2f $setup] \
    [format %.1f $distance]] \t]
  puts [format "Metal hold: %-50s %6.2f ps at ff, %s %s at %.1f um." $name [dict get $ends $name ff] $kind \
    [join $spares ,] $distance]
}
if {[llength $faults] > 0} {
  utl::error FLW 232 "[llength $faults] hold ends cannot be mended by a free spare:\n[join $faults \n]"
}

# Write the edits and the table of the spares used
set channel [open $::env(METAL_EDITS) w]
puts $channel "# Written by flow/metal_hold.tcl: spares for the hold ends under $metal_hold_margin ps"
puts $channel [join $edits \n]
close $channel
set channel [open $::env(METAL_HOLD_TABLE) w]
puts $channel [join {spares kind cluster end net new_net signoff_ss_ps signoff_ff_ps setup_ss_ps distance_um} \t]
if {[llength $table] > 0} {
  puts $channel [join $table \n]
}
close $channel
puts "Metal hold: $count ends take spares, edits in $::env(METAL_EDITS)."
