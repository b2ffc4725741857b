# Timing model against flat timing

# Run it in the router's timer. OpenSTA passes no clock edge through a clock
# gate whose enable is held at 1, so in mode shift it leaves the gated
# registers and their ports untimed.

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set design [expr {[info exists ::env(MODEL_DESIGN)] ? $::env(MODEL_DESIGN) : "jet_finder"}]
set model_top ${design}_model_top
set model_instance u_block

# An arc may differ by the larger of these from its flat figure
set tolerance_share 0.02
set tolerance_floor 5.0

proc say {message} {
  puts "compare_models: $message"
  flush stdout
}

# Read a number that the timer printed
proc number {text what} {
  if {$text in {INF -INF ---}} {
    return ""
  }
  if {![string is double -strict $text]} {
    error "cannot read '$text' as $what"
  }
  return $text
}

# Read the rise and fall times of one port report
# Each line gives one clock edge: (clk_core ^) r min:max f min:max.
proc port_times {command port} {
  with_output_to_variable text [list $command [get_ports $port]]
  set times {}
  foreach line [split [string trim $text] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max \
            fall_min fall_max]} {
      error "$command $port: cannot read '$line'"
    }
    foreach key {rise_min rise_max fall_min fall_max} {
      dict set times [list $clock $edge] $key [number [set $key] "$command $port"]
    }
  }
  return $times
}

# Read the worst slack at a port
# The timer gives an input that reaches no timing endpoint a required time of
# zero, so such an input has no slack here.
proc port_slack {port_object property} {
  if {[get_property $port_object direction] eq "input"
      && ![llength [sta::get_fanout -from $port_object -endpoints_only -flat]]} {
    return ""
  }
  return [number [get_property $port_object $property] "$property of [get_full_name $port_object]"]
}

# Combine the clock edges of a port into one figure
proc worst {values pick} {
  set values [lsearch -all -inline -not $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Measure every port of the linked design
# An input gives the latest and the earliest arrival at the port, ahead of the
# port driver and from the launching edge at the clock port, that meet setup
# and hold. An output gives its arrival where a check times it.
proc measure_ports {constant_ports} {
  # Time the whole design first, since report_arrival alone does not
  with_output_to_variable text {report_worst_slack -max; report_worst_slack -min}
  say [join [split [string trim $text] \n] ", "]

  set figures {}
  foreach port_object [concat [all_inputs -no_clocks] [all_outputs]] {
    set port [get_full_name $port_object]
    set direction [get_property $port_object direction]
    if {$port in $constant_ports} {
      dict set figures $port [dict create direction $direction constant 1]
      continue
    }
    set arrival [port_times report_arrival $port]
    set clocks [lsort -unique [lmap key [dict keys $arrival] {lindex $key 0}]]
    set entry [dict create direction $direction constant 0 clocks $clocks]
    foreach edge {rise fall} {
      set late [port_slack $port_object slack_max_$edge]
      set early [port_slack $port_object slack_min_$edge]
      if {($late ne "" || $early ne "") && ![dict size $arrival]} {
        error "$port is timed but has no arrival"
      }
      set latest [lmap {clock times} $arrival {dict get $times ${edge}_max}]
      set earliest [lmap {clock times} $arrival {dict get $times ${edge}_min}]
      if {$direction eq "input"} {
        if {[dict size $arrival] > 1} {
          error "$port has budgets against [join [dict keys $arrival] { and }], which are not told apart here"
        }
        set latest [worst $latest max]
        set earliest [worst $earliest min]
        dict set entry "setup $edge" [expr {$late eq "" || $latest eq "" ? "" : $latest + $late}]
        dict set entry "hold $edge" [expr {$early eq "" || $earliest eq "" ? "" : $earliest - $early}]
      } else {
        dict set entry "max $edge" [expr {$late eq "" ? "" : [worst $latest max]}]
        dict set entry "min $edge" [expr {$early eq "" ? "" : [worst $earliest min]}]
      }
    }
    dict set figures $port $entry
  }
  return $figures
}

# Read the commands of a constraint file, one a line
proc sdc_commands {path} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands [regsub -all {\s+} $line " "]
  }
  return $commands
}

# Read constraints and stop on any message
proc read_constraints {path} {
  with_output_to_variable text [list read_sdc $path]
  set faults [regexp -all -line -inline -nocase {^.*(?:warning|error).*$} $text]
  if {[llength $faults]} {
    error "reading $path gave [llength $faults] messages:\n[join $faults \n]"
  }
}

# Give the tolerance of the strictest clock
proc tolerance {periods clocks} {
  set period [tcl::mathfunc::min {*}[lmap clock $clocks {dict get $periods $clock}]]
  return [expr {max($::tolerance_share * $period, $::tolerance_floor)}]
}

# Tell whether the model promises more than the flat netlist
proc leaning {figure difference} {
  set looser [expr {[lindex $figure 0] in {setup min} ? $difference > 0 : $difference < 0}]
  return [expr {$looser ? "model looser" : "model tighter"}]
}

if {[catch {
  # Check the inputs
  foreach name {MODEL_MODE MODEL_CORNER} {
    if {![info exists ::env($name)]} {
      error "the environment variable $name is not set"
    }
  }
  set mode $::env(MODEL_MODE)
  set corner $::env(MODEL_CORNER)
  if {$corner ni {ss ff}} {
    error "no corner $corner; the models are written at ss and ff"
  }
  set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$repo_dir/build/$design/handoff"}]
  set report_dir [expr {[info exists ::env(MODEL_CHECK_DIR)] ? $::env(MODEL_CHECK_DIR) : "$repo_dir/build/checks/models"}]
  set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff_dir/${design}_${mode}_$corner.lib"}]
  set run [expr {[info exists ::env(MODEL_RUN)] ? $::env(MODEL_RUN) : "${mode}_$corner"}]
  set netlist $handoff_dir/$design.v
  set parasitics $handoff_dir/$design.spef
  set handoff_sdc $handoff_dir/${design}_$mode.sdc
  set clock_sdc $repo_dir/constraints/jet_finder_clocks.sdc
  foreach file [list $model_lib $netlist $parasitics $handoff_sdc $clock_sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  file mkdir $report_dir
  say "$run: model $model_lib"

  # Take the libraries from the flow's settings
  foreach {name value} [list TOP $design PLATFORM_DIR /opt/orfs/flow/platforms/asap7 SRAM_VIEWS $repo_dir/views \
                          SYNTH_NETLIST $netlist FLOW_SDC $handoff_sdc] {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  source $repo_dir/flow/settings.tcl
  source $repo_dir/flow/backend_settings.tcl
  set cell_libraries [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}]
  set driver_libraries [lsearch -all -inline $cell_libraries *INVBUF_RVT*]
  if {[llength $driver_libraries] != 1} {
    error "the $corner libraries hold [llength $driver_libraries] RVT buffer libraries, not one"
  }

  # Take the port driver from the sign-off constraints
  # The hand-off constraints leave it out, so both contexts add the same one.
  set channel [open $clock_sdc]
  set drivers [regexp -all -inline -line {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} [read $channel]]
  close $channel
  if {[llength $drivers] != 2} {
    error "$clock_sdc sets the driving cell of all inputs [expr {[llength $drivers] / 2}] times, not once"
  }
  set driver [lindex $drivers 1]

  # Sort the hand-off constraints for the model's context
  # No pin inside the block exists around the model, so its budgets count from
  # the clock's edge at the port. The figures compared are required times and
  # arrivals, which the reference pin does not move. The path exceptions stay
  # out, so that the comparison shows what the model carries by itself.
  set context_lines [list "# Generated by scripts/compare_models.tcl from $handoff_sdc; do not edit."]
  set exceptions {}
  set bounded_ports {}
  set reference_pins {}
  set constant_ports {}
  set loaded_ports {}
  foreach command [sdc_commands $handoff_sdc] {
    regexp {^(\S+)} $command -> name
    switch -- $name {
      current_design {
        continue
      }
      set_false_path - set_max_delay - set_min_delay - set_multicycle_path - set_clock_groups - set_disable_timing {
        lappend exceptions $command

        # Note the ports under a path delay bound, which a model cannot hold
        if {$name in {set_max_delay set_min_delay}} {
          foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $command] {
            lappend bounded_ports $port
          }
        }
        continue
      }
      set_input_delay - set_output_delay {
        foreach {option pin} [regexp -all -inline {\s-reference_pin\s+\[get_pins \{([^\}]+)\}\]} $command] {
          dict incr reference_pins $pin
        }
        set command [regsub -all {\s-reference_pin\s+\[get_pins \{[^\}]+\}\]} $command {}]
      }
      set_case_analysis - set_load {
        if {![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
          error "cannot read '$command'"
        }
        lappend [expr {$name eq "set_load" ? "loaded_ports" : "constant_ports"}] $port
      }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_timing_derate {}
      default {
        error "no rule for '$name' of $handoff_sdc in the model's context"
      }
    }
    if {[regexp {get_pins|get_cells|get_nets} $command]} {
      error "'$command' names an object inside the block"
    }
    lappend context_lines $command
  }
  set context_sdc $report_dir/${run}_model.sdc
  set channel [open $context_sdc w]
  puts $channel [join $context_lines \n]
  close $channel
  say "$run: [llength $context_lines] lines of constraints around the model in $context_sdc,\
    [llength $exceptions] exceptions left out, budgets taken off [dict size $reference_pins] reference pins"

  # Write the model's top
  set wrapper $report_dir/${run}_top.v
  if {[catch {exec python3 $repo_dir/scripts/model_wrapper.py $netlist --module $design --top $model_top \
                --instance $model_instance -o $wrapper} output]} {
    error "the model's top was not written: $output"
  }
  say $output

  # Time the model in its top
  say "$run: timing the model"
  read_liberty [lindex $driver_libraries 0]
  read_liberty $model_lib
  read_verilog $wrapper
  link_design $model_top
  set instance [get_cells $model_instance]
  if {[get_property $instance ref_name] ne $design || [get_property $instance is_hierarchical]} {
    error "the model's top does not hold the Liberty cell $design"
  }
  set port_count [llength [concat [all_inputs] [all_outputs]]]
  if {[llength [get_pins $model_instance/*]] != $port_count} {
    error "the model has [llength [get_pins $model_instance/*]] pins for the netlist's $port_count ports"
  }
  if {[llength [lsort -unique $loaded_ports]] != [llength [all_outputs]]} {
    error "$handoff_sdc loads [llength [lsort -unique $loaded_ports]] of the [llength [all_outputs]] outputs"
  }
  read_constraints $context_sdc
  set_driving_cell {*}$driver [all_inputs]
  set model_ports [measure_ports $constant_ports]

  # Read the model's clock insertion
  # The latency at the model's clock pin holds its clock tree arcs, which the
  # model must have for both limits.
  set channel [open $model_lib]
  set model_text [read $channel]
  close $channel
  set model_clocks {}
  set tree_arcs {}
  set periods {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set periods $name [get_property $clock period]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set start [string first "pin(\"$source\")" $model_text]
    set end [string first "\n    pin(" $model_text [expr {$start + 1}]]
    set group [string range $model_text $start [expr {$end < 0 ? "end" : $end}]]
    foreach limit {min max} {
      if {$start < 0 || ![string match "*timing_type : ${limit}_clock_tree_path;*" $group]} {
        error "the model's pin $source has no ${limit}_clock_tree_path arc"
      }
    }
    lappend tree_arcs "$source min and max"
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    if {![regexp {rise -> rise\s.*?\n-+\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> low high]} {
      error "no clock latency of $name in the model:\n$text"
    }
    dict set model_clocks $name [list $low $high]
  }
  say "$run: model timed, [dict size $model_ports] ports"

  # Time the flat netlist
  say "$run: timing the flat netlist with its parasitics"
  foreach liberty [lsearch -all -inline -exact -not $cell_libraries [lindex $driver_libraries 0]] {
    read_liberty $liberty
  }
  read_verilog $netlist
  link_design $design
  read_constraints $handoff_sdc
  set_driving_cell {*}$driver [all_inputs]
  read_spef $parasitics
  set flat_ports [measure_ports $constant_ports]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $periods $name] || abs([dict get $periods $name] - [get_property $clock period]) > 0.01} {
      error "clock $name differs between the two contexts"
    }
  }
  say "$run: flat netlist timed, [dict size $flat_ports] ports"

  # Find the clock arrival at the port registers
  # These are the registers that the inputs reach and those that launch the
  # outputs.
  set register_pins {}
  foreach pin [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set register_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [sta::get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      dict set register_pins [get_full_name $pin] $pin
    }
  }
  set flat_clocks {}
  dict for {name pin} $register_pins {
    with_output_to_variable text [list report_arrival $pin]
    foreach line [split [string trim $text] \n] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f \S+$} [string trim $line] -> clock edge early late]} {
        error "report_arrival $name: cannot read '$line'"
      }
      if {$edge eq "^"} {
        dict lappend flat_clocks $clock [list [number $early "early arrival at $name"] [number $late "late arrival at $name"]]
      }
    }
  }
  say "$run: [dict size $register_pins] port registers"

  # Compare the clock insertion
  set row_format "%-20s %-9s %-8s %-10s %9s %9s %9s %9s  %s"
  set report {}
  set misses {}
  set worst_difference 0.0
  set worst_figure ""
  set compared 0
  lappend report "Clock insertion at the port registers, flat, against the model's clock tree arcs"
  lappend report [format "%-10s %9s %9s %9s %9s %9s %9s %9s  %s" clock registers "flat min" "model min" \
    "flat max" "model max" difference tolerance verdict]
  foreach clock [lsort [dict keys $periods]] {
    if {![dict exists $flat_clocks $clock]} {
      error "no port register is clocked by $clock"
    }
    set arrivals [dict get $flat_clocks $clock]
    set flat_low [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
    set flat_high [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    lassign [dict get $model_clocks $clock] model_low model_high
    set limit [tolerance $periods [list $clock]]
    set difference [expr {abs($model_low - $flat_low) > abs($model_high - $flat_high) ?
                          $model_low - $flat_low : $model_high - $flat_high}]
    set verdict [expr {abs($difference) <= $limit ? "ok" : "OUTSIDE"}]
    incr compared 2
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_figure "$clock insertion"
    }
    lappend report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %+9.1f %9.1f  %s" $clock [llength $arrivals] \
      $flat_low $model_low $flat_high $model_high $difference $limit $verdict]
    if {$verdict ne "ok"} {
      lappend misses [format "%-16s %-11s flat %.1f to %.1f, model %.1f to %.1f (tolerance %.1f)" $clock insertion \
        $flat_low $flat_high $model_low $model_high $limit]
    }
  }

  # Compare the ports
  set port_names [lsort [dict keys $flat_ports]]
  if {$port_names ne [lsort [dict keys $model_ports]]} {
    error "the two contexts have different ports"
  }
  lappend report ""
  lappend report "Ports: the latest (setup) and earliest (hold) arrival that an input meets, and an output's arrival"
  lappend report [format $row_format port direction clock figure flat model difference tolerance verdict]
  set constants 0
  set untimed 0
  set one_sided 0
  set bounds {}
  foreach port $port_names {
    set flat [dict get $flat_ports $port]
    set model [dict get $model_ports $port]
    set direction [dict get $flat direction]
    if {[dict get $flat constant]} {
      incr constants
      lappend report [format $row_format $port $direction - - - - - - constant]
      continue
    }
    set clocks [lsort -unique [concat [dict get $flat clocks] [dict get $model clocks]]]
    set figures [expr {$direction eq "input" ? {{setup rise} {setup fall} {hold rise} {hold fall}}
                                               : {{max rise} {max fall} {min rise} {min fall}}}]
    foreach figure $figures {
      set flat_value [dict get $flat $figure]
      set model_value [dict get $model $figure]

      # List a port under a path delay bound with the flat figure that the top must meet
      # The view leaves such a port's late check out, so the model holds no figure for it.
      if {$port in $bounded_ports && [lindex $figure 0] in {setup max}} {
        if {$model_value ne ""} {
          incr one_sided
          lappend misses [format "%-16s %-11s the model holds a check that the constraints bound otherwise" \
            $port $figure]
        }
        set shown_flat [expr {$flat_value eq "" ? "-" : [format %.1f $flat_value]}]
        lappend report [format $row_format $port $direction [join $clocks ,] $figure $shown_flat - - - \
          "BOUND, FOR THE TOP"]
        lappend bounds [format "%-16s %-11s %s ps (the constraints' path delay bound)" $port $figure $shown_flat]
        continue
      }
      if {$flat_value eq "" && $model_value eq ""} {
        incr untimed
        lappend report [format $row_format $port $direction - $figure - - - - untimed]
        continue
      }
      if {$flat_value eq "" || $model_value eq ""} {
        incr one_sided
        set side [expr {$flat_value eq "" ? "model" : "flat netlist"}]
        set shown_flat [expr {$flat_value eq "" ? "-" : [format %.1f $flat_value]}]
        set shown_model [expr {$model_value eq "" ? "-" : [format %.1f $model_value]}]
        lappend report [format $row_format $port $direction [join $clocks ,] $figure $shown_flat $shown_model - - \
          "ONLY IN [string toupper $side]"]
        lappend misses [format "%-16s %-11s flat %s, model %s (timed in the %s only)" $port $figure $shown_flat \
          $shown_model $side]
        continue
      }
      set limit [tolerance $periods $clocks]
      set difference [expr {$model_value - $flat_value}]
      set verdict [expr {abs($difference) <= $limit ? "ok" : "OUTSIDE"}]
      incr compared
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_figure "$port $figure"
      }
      if {$verdict ne "ok"} {
        lappend misses [format "%-16s %-11s flat %.1f, model %.1f, difference %+.1f (tolerance %.1f, %s)" $port \
          $figure $flat_value $model_value $difference $limit [leaning $figure $difference]]
      }
      lappend report [format "%-20s %-9s %-8s %-10s %9.1f %9.1f %+9.1f %9.1f  %s" $port $direction [join $clocks ,] \
        $figure $flat_value $model_value $difference $limit $verdict]
    }
  }

  # List the exceptions left out around the model
  lappend report ""
  lappend report "Path exceptions of the hand-off constraints, not applied around the model"
  foreach command [expr {[llength $exceptions] ? $exceptions : {none}}] {
    lappend report "  $command"
  }

  # Write the report
  set summary [format "%s: %d ports, %d constant; %d figures compared, %d untimed in both, %d timed on one side;\
    worst difference %+.1f ps (%s); %d outside the tolerance" $run [llength $port_names] $constants $compared \
    $untimed $one_sided $worst_difference $worst_figure [llength $misses]]
  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  set header [list "Timing model against flat timing, mode $mode, corner $corner" \
    "Model: $model_lib" \
    "Flat netlist: $netlist with $parasitics" \
    "Constraints: $handoff_sdc, with '$driver' on every input in both contexts" \
    "Clock tree arcs of the model: [join $tree_arcs {, }]" \
    "Tolerance: the larger of [expr {100 * $tolerance_share}]% of the clock's period and $tolerance_floor ps" \
    "Differences are the model's figure less the flat one, in ps" \
    ""]
  set closing [list "" "Bounds that the top must apply to the block's ports, which no model can hold"]
  foreach bound [expr {[llength $bounds] ? $bounds : {none}}] {
    lappend closing "  $bound"
  }
  lappend closing "" "Outside the tolerance"
  foreach miss [expr {[llength $misses] ? $misses : {none}}] {
    lappend closing "  $miss"
  }
  lappend closing "" $summary $verdict
  set report_file $report_dir/$run.rpt
  set channel [open $report_file w]
  puts $channel [join [concat $header $report $closing] \n]
  close $channel
  foreach miss $misses {
    say "outside: $miss"
  }
  say "report in $report_file"
  say $summary
  puts $verdict
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
} message]} {
  say $message
  puts FAIL
  exit 1
}
