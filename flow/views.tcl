# Timing view of one mode and corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend_settings.tcl

# Load the one corner
# With both corners in one session the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
switch $corner {
  ss {
    define_scene ss -liberty $liberty_files
  }
  ff {
    foreach liberty $fast_liberty_files {
      read_liberty $liberty
    }
    define_scene ff -liberty $fast_liberty_files
  }
  default {
    utl::error FLW 160 "No corner $corner; the views are written at ss and ff."
  }
}
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

# Carry the exceptions that the model writer leaves out
# It drops false paths to outputs and every path delay bound. In func scan_out
# is a false path, so each port's driver, which drives the port alone, is left
# untimed. The reset pins are bounded by a path delay that ignores the clock
# latency, which no model can hold, so their release gets no late check and
# the integration notes give the top that bound.
if {$::env(VIEW_MODE) eq "func"} {
  foreach port [get_ports scan_out*] {
    set net [get_nets -of_objects $port]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != 0} {
      utl::error FLW 161 "[get_full_name $port] has [llength $drivers] drivers and [llength $loads] other loads."
    }
    set_disable_timing [get_cells -of_objects $drivers]
  }
  set_false_path -setup -from [get_ports {rst_core_n rst_fab_n}]
}

write_timing_model -scene $corner -library_name ${design}_$::env(VIEW_MODE)_$corner -cell_name $design \
  $::env(OUTPUT_LIB)
