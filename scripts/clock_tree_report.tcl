# Clock trees by level

# Read the layout at SS and FF, or at SS and TT with the workload
# The workload gives the power of each level at TT, as in the power report;
# the timer then has no FF scene.
set ::clock_tree_built 1
set power_scene ""
if {[info exists ::env(TREE_VCD)] && $::env(TREE_VCD) ne ""} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  source $flow_dir/backend_settings.tcl
  source $flow_dir/backend_procs.tcl
  foreach liberty $typical_liberty_files {
    read_liberty $liberty
  }
  define_scene ss -liberty $liberty_files
  define_scene tt -liberty $typical_liberty_files
  set timing_scenes {ss}
} else {
  source [file join [file dirname [info script]] .. flow backend_setup.tcl]
  set timing_scenes {ss ff}
}
foreach name {TREE_SPEF TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 200 "The environment variable $name is not set."
  }
}
read_spef $::env(TREE_SPEF)
read_constraints_on_wires tree
set_propagated_clock [all_clocks]
if {$timing_scenes eq "ss"} {
  read_vcd -scope $::env(TREE_VCD_SCOPE) $::env(TREE_VCD)
  foreach scene [get_scenes] {
    if {[get_name $scene] eq "tt"} {
      set power_scene $scene
    }
  }
  if {$power_scene eq ""} {
    utl::error FLW 202 "No TT scene for the power of the levels."
  }
  puts "Tree report: workload from $::env(TREE_VCD) for the power of each level."
}

# Read the late rising arrival at a pin
proc rise_arrival {scene pin} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp {\(clk_\w+ \^\) r [-0-9.]+:(-?[0-9.]+)} $text -> late]} {
    utl::error FLW 201 "No rising clock arrival at [get_full_name $pin] in scene $scene."
  }
  return $late
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc short_master {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} name
  return $name
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

# Walk each tree from its port
# A cell's level counts the buffers and clock gates from the port to it and
# itself; a sink's depth counts those in front of it.
set levels [dict create]
set sinks [dict create]
set leaves [dict create]
set leaf_clock [dict create]
foreach clock {clk_core clk_fab} {
  set queue [list [list [[$block findBTerm $clock] getNet] 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        dict lappend levels [list $clock [expr {$level + 1}]] [list $inst buffer]
        lappend queue [list [output_net $inst] [expr {$level + 1}] $gates]
      } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
        dict lappend levels [list $clock [expr {$level + 1}]] [list $inst gate]
        lappend queue [list [output_net $inst] [expr {$level + 1}] [expr {$gates + 1}]]
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend sinks $clock [list $iterm sram $level $gates $net]
      } elseif {$pin_name eq "CLK"} {
        dict lappend sinks $clock [list $iterm register $level $gates $net]
        dict lappend leaves $net $iterm
        dict set leaf_clock $net $clock
      }
    }
  }
}

set lines {}
proc say {text} {
  global lines
  lappend lines $text
}

say "Clock trees of [file tail $::env(TREE_SPEF)], late rising arrivals with the flow's derates, ps"
say ""

# Sum up each clock by level
foreach clock {clk_core clk_fab} {
  say "$clock by level (cells at the level, the nets they drive, arrival at their outputs)"
  set header [format "%5s %6s %5s %-30s %7s %9s %8s %8s %8s %8s %8s" level cells gates masters fanout "wire um" \
    "ss mean" "ss max" "ff mean" "ff max" "tt mW"]
  say $header
  say [string repeat - [string length $header]]
  set total_power 0.0
  set total_wire 0.0
  foreach key [lsort -integer -index 1 [lmap key [dict keys $levels] {expr {[lindex $key 0] eq $clock ? $key : [continue]}}]] {
    set cells [dict get $levels $key]
    set masters [dict create]
    set gate_count 0
    set fanout 0
    set wire 0.0
    set arrivals {ss {} ff {}}
    set power 0.0
    foreach item $cells {
      lassign $item inst kind
      if {$kind eq "gate"} {
        incr gate_count
      } else {
        dict incr masters [short_master $inst]
      }
      set net [output_net $inst]
      incr fanout [expr {[llength [$net getITerms]] - 1}]
      set wire [expr {$wire + [wire_length $net]}]
      set pin [get_pins [string map {\\ {}} [$inst getName]]/[expr {$kind eq "gate" ? "GCLK" : "Y"}]]
      foreach scene $timing_scenes {
        dict lappend arrivals $scene [rise_arrival $scene $pin]
      }
      if {$power_scene ne ""} {
        set power [expr {$power + [lindex [sta::instance_power [get_cells [string map {\\ {}} [$inst getName]]] $power_scene] 3]}]
      }
    }
    set mix [join [lmap {name count} [lsort -stride 2 -index 0 $masters] {string cat $count " " [string map {BUFx BUF} $name]}] ", "]
    set figures {}
    foreach scene {ss ff} {
      if {$scene ni $timing_scenes} {
        lappend figures - -
        continue
      }
      set values [dict get $arrivals $scene]
      lappend figures [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [format %.1f [tcl::mathfunc::max {*}$values]]
    }
    say [format "%5d %6d %5d %-30s %7.1f %9.0f %8s %8s %8s %8s %8s" [lindex $key 1] [llength $cells] $gate_count \
      $mix [expr {double($fanout) / [llength $cells]}] $wire {*}$figures \
      [expr {$power_scene eq "" ? "-" : [format %.3f [expr {$power * 1e3}]]}]]
    set total_power [expr {$total_power + $power}]
    set total_wire [expr {$total_wire + $wire}]
  }
  if {$power_scene ne ""} {
    say [format "total wire %.0f um, power %.3f mW" $total_wire [expr {$total_power * 1e3}]]
  } else {
    say [format "total wire %.0f um" $total_wire]
  }
  say ""

  # Sinks by depth and by the clock gates in front of them
  say "$clock sinks by depth (buffers and gates in front), arrival at SS and FF"
  set header [format "%-9s %5s %5s %6s %8s %8s %8s %8s %8s %8s" kind depth gates count "ss min" "ss mean" "ss max" \
    "ff min" "ff mean" "ff max"]
  say $header
  say [string repeat - [string length $header]]
  set groups [dict create]
  foreach item [dict get $sinks $clock] {
    lassign $item iterm kind level gates
    dict lappend groups [list $kind $level $gates] $iterm
  }
  foreach key [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 [dict keys $groups]]]] {
    set figures {}
    foreach scene {ss ff} {
      if {$scene ni $timing_scenes} {
        lappend figures - - -
        continue
      }
      set values {}
      foreach iterm [dict get $groups $key] {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        lappend values [rise_arrival $scene $pin]
      }
      lappend figures [format %.1f [tcl::mathfunc::min {*}$values]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [format %.1f [tcl::mathfunc::max {*}$values]]
    }
    say [format "%-9s %5d %5d %6d %8s %8s %8s %8s %8s %8s" {*}$key [llength [dict get $groups $key]] {*}$figures]
  }
  say ""
}

# Describe the register leaves
# A leaf is a net that clocks registers. Its span is the largest distance
# from its driver to one of its registers.
say "Register leaves: registers per leaf and span from the driver"
set header [format "%-9s %6s %9s %9s %9s %9s %9s %9s" clock leaves "1-8" "9-16" "17-24" "25-" "mean span" "max span"]
say $header
say [string repeat - [string length $header]]
foreach clock {clk_core clk_fab} {
  set buckets {0 0 0 0}
  set spans {}
  set count 0
  dict for {net iterms} $leaves {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[dict get $leaf_clock $net] ne $clock} {
      continue
    }
    incr count
    set size [llength $iterms]
    set bucket [expr {$size <= 8 ? 0 : ($size <= 16 ? 1 : ($size <= 24 ? 2 : 3))}]
    lset buckets $bucket [expr {[lindex $buckets $bucket] + 1}]
    lassign [$driver getLocation] dx dy
    set span 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
    }
    lappend spans [microns $span]
  }
  say [format "%-9s %6d %9d %9d %9d %9d %9.1f %9.1f" $clock $count {*}$buckets \
    [expr {[tcl::mathop::+ {*}$spans] / max(1, [llength $spans])}] [tcl::mathfunc::max 0 {*}$spans]]
}

set channel [open $::env(TREE_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
