# Global placement

source [file join [file dirname [info script]] setup.tcl]
check_constraints global_place unstitched

# Place the cells around the fixed slices
global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(OUTPUT_DB)
