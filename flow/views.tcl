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

write_timing_model -scene $corner -library_name ${design}_$::env(VIEW_MODE)_$corner -cell_name $design \
  $::env(OUTPUT_LIB)
