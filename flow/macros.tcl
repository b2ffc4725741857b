# Macro placement

source [file join [file dirname [info script]] setup.tcl]

# Find the banks
set banks [find_banks]
set bank_count [dict size $banks]
set groups [expr {$bank_count / 2}]
set sram [[dict get $banks 0] getMaster]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
puts "Macros: $bank_count banks of $sram_master in two rows of $groups."

# Size the channel
# The sliced registers are counted at their scan width.
set register_area 0.0
set flop_width 0.0
set register_count 0
foreach register [slice_registers] {
  lassign $register name bank bit inst
  if {$name in {stage1_q stage2_q}} {
    continue
  }
  set twin [scan_twin [$inst getMaster]]
  set register_area [expr {$register_area + [master_area $twin]}]
  set flop_width [expr {max($flop_width, [microns [$twin getWidth]])}]
  incr register_count
}
set array_width [expr {$groups * $macro_width + ($groups - 1) * $macro_gap}]
set stagger [slice_stagger $sram $flop_width]
set slot_rows [expr {(2 * [llength $slice_bands_from_pins] + 1) * $stagger}]
set area_rows [expr {int(ceil($register_area / $channel_register_share / $array_width / $row_height))}]
set channel_rows [expr {max($slot_rows, $area_rows)}]
lassign $macro_halo halo_x halo_y
set channel_height [expr {$channel_rows * $row_height + 2 * $halo_y}]
puts "Macros: channel of $channel_rows rows for $register_count sliced registers ([format %.1f $register_area] um2)."

# Place the two rows
# The array is centred on the core east-west, on a grid of both the sites and
# the M3 tracks, so that the SRAM pins meet the tracks. The rows outside the
# array are shared between the bands as the settings give.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set block_height [expr {2 * $macro_height + $channel_height}]
set array_x [expr {$core_x + round(([microns [$core dx]] - $array_width) / 2.0 / $macro_x_grid) * $macro_x_grid}]
set south_y [expr {$core_y + round(([microns [$core dy]] - $block_height) * $south_band_share / $row_height) * $row_height}]
set north_y [expr {$south_y + $macro_height + $channel_height}]
set column_pitch [expr {round(($macro_width + $macro_gap) / $macro_x_grid) * $macro_x_grid}]
dict for {bank inst} $banks {
  set column [expr {$bank % $groups}]
  set x [expr {$array_x + $column * $column_pitch}]
  if {$bank < $groups} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $macro_south_orientation -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $macro_north_orientation -exact
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

# Check the macros
set pin_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]] getGridX]
set pin_track_origin [lindex $pin_tracks 0]
set pin_track_step [expr {[lindex $pin_tracks 1] - $pin_track_origin}]
set halo_dx [dbu $halo_x]
set halo_dy [dbu $halo_y]
set boxes {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set name [$inst getName]
  set wanted [expr {$bank < $groups ? $macro_south_orientation : $macro_north_orientation}]
  if {[$inst getOrient] ne $wanted} {
    utl::error FLW 40 "$name stands in [$inst getOrient], not $wanted."
  }
  set pin_box [[$inst findITerm dout1\[0\]] getBBox]
  if {$bank < $groups ? [$pin_box yMax] != [$box yMax] : [$pin_box yMin] != [$box yMin]} {
    utl::error FLW 45 "The pins of $name face away from the channel."
  }
  set outer [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
    [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
  if {[lindex $outer 0] < [$core xMin] || [lindex $outer 2] > [$core xMax] ||
      [lindex $outer 1] < [$core yMin] || [lindex $outer 3] > [$core yMax]} {
    utl::error FLW 41 "$name and its halo leave the core."
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width] != 0 || ([$box yMin] - [$core yMin]) % [dbu $row_height] != 0} {
    utl::error FLW 42 "$name is off the site grid."
  }
  if {([$pin_box xCenter] - $pin_track_origin) % $pin_track_step != 0} {
    utl::error FLW 46 "The pins of $name miss the M3 tracks."
  }
  set partner [dict get $banks [expr {($bank + $groups) % $bank_count}]]
  if {[[$partner getBBox] xMin] != [$box xMin]} {
    utl::error FLW 43 "$name and [$partner getName] are not in one column."
  }
  foreach {other other_outer} $boxes {
    if {[$box xMin] < [lindex $other_outer 2] && [$box xMax] > [lindex $other_outer 0] &&
        [$box yMin] < [lindex $other_outer 3] && [$box yMax] > [lindex $other_outer 1]} {
      utl::error FLW 44 "$name overlaps $other or its halo."
    }
  }
  lappend boxes $name $outer
}
puts "Macros: placed and checked, with rows at y [format %.2f $south_y] and [format %.2f $north_y] um."

# Cut the rows and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(OUTPUT_DB)
