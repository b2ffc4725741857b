# Floorplan

source [file join [file dirname [info script]] setup.tcl]
check_constraints floorplan

# Measure the cell and macro area
# Flops that the scan swap will widen are counted at their scan width.
set cell_area 0.0
set scan_extra_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $scan_flop_pattern [$master getName]] && ![scan_excluded [$inst getName]]} {
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      utl::error FLW 30 "[$master getName] has no scan twin."
    }
    set scan_extra_area [expr {$scan_extra_area + [master_area $twin] - $area}]
  }
}

# Size the core
# A frozen outline stands as it is; the utilization it gives is reported below.
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $scan_extra_area + $macro_area) / $core_utilization}]
  set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
}

# Check that a row of banks fits
set banks [find_banks]
set groups [expr {[dict size $banks] / 2}]
set sram_width [microns [[[dict get $banks 0] getMaster] getWidth]]
set array_span [expr {$groups * $sram_width + ($groups - 1) * $macro_gap + 2 * [lindex $macro_halo 0]}]
if {$array_span > $core_width} {
  utl::error FLW 31 "A row of $groups SRAMs needs $array_span um, and the core is $core_width um wide."
}

# Make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report the sizes
set utilization [expr {100.0 * ($cell_area + $scan_extra_area + $macro_area) / ($core_width * $core_height)}]
set lines {}
lappend lines "standard cells        [format %.1f $cell_area] um2"
lappend lines "scan swap extra       [format %.1f $scan_extra_area] um2"
lappend lines "macros                [format %.1f $macro_area] um2"
lappend lines "core                  [format %.3f $core_width] x [format %.3f $core_height] um"
lappend lines "core aspect           [format %.3f [expr {$core_width / $core_height}]]"
lappend lines "starting utilization  [format %.1f $utilization] %"
set report [open $report_dir/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts "Floorplan:\n[join $lines \n]"

write_db $::env(OUTPUT_DB)
