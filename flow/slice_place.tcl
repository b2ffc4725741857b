# Slice placement

source [file join [file dirname [info script]] setup.tcl]

set banks [find_banks]
set bank_count [dict size $banks]
set groups [expr {$bank_count / 2}]
set pass_width [llength [port_bits pass_in_data]]

# Collect the sliced registers
set slices [dict create]
foreach register [slice_registers] {
  lassign $register group bank bit inst
  set key [list $group $bank $bit]
  if {[dict exists $slices $key]} {
    utl::error FLW 70 "Two registers match $key: [[dict get $slices $key] getName] and [$inst getName]."
  }
  dict set slices $key $inst
}

# Check that every group is complete
set expected {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  lappend expected read_data_q $bank 64 write_data_q $bank 64
  lappend expected sum_q $bank 16 sum_d1_q $bank 16 sum_d2_q $bank 16
}
lappend expected row_q -1 [expr {64 * $groups}] stage1_q -1 $pass_width stage2_q -1 $pass_width
set expected_count 0
foreach {group bank width} $expected {
  incr expected_count $width
  set missing {}
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $slices [list $group $bank $bit]]} {
      lappend missing $bit
    }
  }
  if {[llength $missing] > 0} {
    set where [expr {$bank < 0 ? "" : " of bank $bank"}]
    utl::error FLW 71 "$group$where lacks [llength $missing] of $width bits, such as bit [lindex $missing 0]."
  }
}
if {[dict size $slices] != $expected_count} {
  utl::error FLW 72 "[dict size $slices] registers match the slice names, and the groups hold $expected_count."
}

# Find the pin columns
proc pin_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 73 "[$inst getName] has no pin $pin."
  }
  return [[$iterm getBBox] xCenter]
}

proc port_x {name} {
  return [[[[ord::get_db_block] findBTerm $name] getBBox] xCenter]
}

# Find the rows of the channel and of the edge bands
set south_top -Inf
set north_bottom Inf
dict for {bank inst} $banks {
  if {$bank < $groups} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
  }
}
set row_step [dbu $row_height]
set halo_dy [dbu [lindex $macro_halo 1]]
set channel_rows {}
set all_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y ni $all_rows} {
    lappend all_rows $y
  }
  if {$y >= $south_top + $halo_dy && $y + $row_step <= $north_bottom - $halo_dy && $y ni $channel_rows} {
    lappend channel_rows $y
  }
}
set channel_rows [lsort -integer $channel_rows]
set all_rows [lsort -integer $all_rows]

# Place the slots of one band
# Slots are sorted by x and take turns over the fewest rows that keep flops in
# one row a flop and a site apart; the rows are given nearest first.
proc place_band {band_name slots rows} {
  global block site_width slot_of
  set site [dbu $site_width]
  set slots [lsort -integer -index 1 $slots]
  set width 0
  foreach slot $slots {
    set width [expr {max($width, [[[lindex $slot 0] getMaster] getWidth])}]
  }
  set stagger 1
  for {set k 0} {$k + $stagger < [llength $slots]} {incr k} {
    while {$k + $stagger < [llength $slots] &&
           [lindex $slots $k+$stagger 1] - [lindex $slots $k 1] < $width + $site} {
      incr stagger
    }
  }
  if {$stagger > [llength $rows]} {
    utl::error FLW 74 "Band $band_name needs $stagger rows and has [llength $rows]."
  }
  set row_origin_x [[$block getCoreArea] xMin]
  set rank 0
  foreach slot $slots {
    lassign $slot inst x
    set origin [expr {$row_origin_x + round(($x - [[$inst getMaster] getWidth] / 2.0 - $row_origin_x) / double($site)) * $site}]
    set y [lindex $rows [expr {$rank % $stagger}]]
    dict set slot_of $inst [list $origin $y]
    incr rank
  }
}

# Rows needed for the widest flop at the SRAM pin pitch
set flop_width 0.0
dict for {key inst} $slices {
  set flop_width [expr {max($flop_width, [microns [[$inst getMaster] getWidth]])}]
}
set sram [[dict get $banks 0] getMaster]
set stagger [slice_stagger $sram $flop_width]
set band_count [llength $slice_bands_from_pins]
if {(2 * $band_count + 1) * $stagger > [llength $channel_rows]} {
  utl::error FLW 75 "The channel has [llength $channel_rows] rows and the slices need [expr {(2 * $band_count + 1) * $stagger}]."
}

# Place the bank bands, nearest the pins first
set slot_of [dict create]
set row_count [llength $channel_rows]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set sram_inst [dict get $banks $bank]
  set bands [dict create read_data {} write_data {} forward {}]
  for {set bit 0} {$bit < 64} {incr bit} {
    dict lappend bands read_data [list [dict get $slices [list read_data_q $bank $bit]] [pin_x $sram_inst dout1\[$bit\]]]
    dict lappend bands write_data [list [dict get $slices [list write_data_q $bank $bit]] [pin_x $sram_inst din0\[$bit\]]]
  }
  foreach {register lane} $slice_forward_lanes {
    for {set bit 0} {$bit < 16} {incr bit} {
      set column [expr {16 * $lane + $bit}]
      dict lappend bands forward [list [dict get $slices [list $register $bank $bit]] [pin_x $sram_inst din0\[$column\]]]
    }
  }
  set index 0
  foreach band $slice_bands_from_pins {
    if {$bank < $groups} {
      set rows [lrange $channel_rows [expr {$index * $stagger}] [expr {($index + 1) * $stagger - 1}]]
    } else {
      set rows [lreverse [lrange $channel_rows end-[expr {($index + 1) * $stagger - 1}] end-[expr {$index * $stagger}]]]
    }
    place_band "$band of bank $bank" [dict get $bands $band] $rows
    incr index
  }
}

# Place the row register in the middle of the channel
set middle [expr {($row_count - $stagger) / 2}]
set rows [lrange $channel_rows $middle [expr {$middle + $stagger - 1}]]
set slots {}
for {set bit 0} {$bit < 64 * $groups} {incr bit} {
  set sram_inst [dict get $banks [expr {$bit / 64}]]
  lappend slots [list [dict get $slices [list row_q -1 $bit]] [pin_x $sram_inst dout1\[[expr {$bit % 64}]\]]]
}
place_band row_q $slots $rows

# Place the pass bus along the south and north edges
set south_rows [lrange $all_rows $slice_pass_margin [expr {$slice_pass_margin + $slice_pass_rows - 1}]]
set north_rows [lreverse [lrange $all_rows end-[expr {$slice_pass_margin + $slice_pass_rows - 1}] end-$slice_pass_margin]]
foreach {register port rows} [list stage1_q pass_in_data $south_rows stage2_q pass_out_data $north_rows] {
  set slots {}
  for {set bit 0} {$bit < $pass_width} {incr bit} {
    lappend slots [list [dict get $slices [list $register -1 $bit]] [port_x $port\[$bit\]]]
  }
  place_band $register $slots $rows
}

# Find the free stretches of each row
# Rows are cut around the macros, and taps and end caps are fixed in them.
set free [dict create]
set taken [dict create]
set orient [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set orient [$box yMin] [$row getOrient]
  set start [$box xMin]
  set blocked [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
  foreach stretch $blocked {
    lassign $stretch low high
    if {$high <= [$box xMin] || $low >= [$box xMax]} {
      continue
    }
    if {$low > $start} {
      dict lappend free [$box yMin] [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < [$box xMax]} {
    dict lappend free [$box yMin] [list $start [$box xMax]]
  }
}

# Legalize the slots row by row
# Each flop takes the place nearest its slot within the free stretches, right
# of the flop before it; slots in a row are at least a site apart already.
set by_row [dict create]
dict for {inst slot} $slot_of {
  dict lappend by_row [lindex $slot 1] [list $inst [lindex $slot 0]]
}
dict for {y items} $by_row {
  set stretches [expr {[dict exists $free $y] ? [dict get $free $y] : {}}]
  set previous_end -Inf
  foreach item [lsort -integer -index 1 $items] {
    lassign $item inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach stretch $stretches {
      lassign $stretch low high
      set low [expr {max($low, $previous_end)}]
      if {$high - $low < $width} {
        continue
      }
      set x [expr {min(max($target, $low), $high - $width)}]
      if {$best eq "" || abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    if {$best eq ""} {
      utl::error FLW 77 "No room in the row at y [microns $y] for [$inst getName]."
    }
    $inst setOrient [dict get $orient $y]
    $inst setLocation $best $y
    $inst setPlacementStatus FIRM
    set previous_end [expr {$best + $width}]
  }
}

# Report each register's distance from its slot
set table [dict create]
set lines {}
set worst_all 0.0
dict for {key inst} $slices {
  set group [lindex $key 0]
  lassign [dict get $slot_of $inst] slot_x slot_y
  lassign [$inst getLocation] x y
  set distance [microns [expr {abs($x - $slot_x) + abs($y - $slot_y)}]]
  dict lappend table $group $distance
  lappend lines [format "%-48s %9.3f %9.3f %9.3f %9.3f %7.3f" [$inst getName] \
    [microns $slot_x] [microns $slot_y] [microns $x] [microns $y] $distance]
  set worst_all [expr {max($worst_all, $distance)}]
}
set report [open $report_dir/slice_registers.rpt w]
puts $report [format "%-48s %9s %9s %9s %9s %7s" register slot_x slot_y x y um]
puts $report [join [lsort $lines] \n]
close $report
set summary [format "%-14s %6s %8s %8s" group count worst mean]
foreach group {read_data_q write_data_q sum_q sum_d1_q sum_d2_q row_q stage1_q stage2_q} {
  set distances [dict get $table $group]
  set total 0.0
  foreach distance $distances {
    set total [expr {$total + $distance}]
  }
  append summary \n [format "%-14s %6d %8.3f %8.3f" $group [llength $distances] \
    [tcl::mathfunc::max {*}$distances] [expr {$total / [llength $distances]}]]
}
set report [open $report_dir/slice.rpt w]
puts $report $summary
close $report
puts "Slice placement, distance from slot after legalization in um:\n$summary"
if {$worst_all > $slice_max_distance} {
  utl::error FLW 76 "A sliced register stands [format %.3f $worst_all] um from its slot, over $slice_max_distance um."
}

write_db $::env(OUTPUT_DB)
