# Spare cells

source [file join [file dirname [info script]] setup.tcl]

# Find the masters of one cluster
set cluster_masters {}
foreach {role master count} $spare_mix {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 120 "The spare mix names $master, which no library holds."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [list ${role}_$index $lib_master]
  }
}
foreach {role master} [list tie_high $spare_tie_high tie_low $spare_tie_low] {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 121 "No library holds the tie cell $master."
  }
  lappend cluster_masters [list $role $lib_master]
}

# Note the rows and what already stands in them
# Macros count with their halos, so that no spare sits beside an SRAM's pins.
set site [dbu $site_width]
set core [$block getCoreArea]
set rows {}
set segments [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict lappend segments $y [list [$box xMin] [$box xMax]]
  lappend rows [list $y [$row getOrient]]
}
set rows [lsort -integer -index 0 -unique $rows]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo_x 0
  set halo_y 0
  if {[[$inst getMaster] isBlock]} {
    set halo_x [dbu [lindex $macro_halo 0]]
    set halo_y [dbu [lindex $macro_halo 1]]
  }
  lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep the rows beside each clock pin for the tree's root buffer
# A cluster beside the clk_core pin pushed the root buffer 18 um away in
# legalization, which added 40 ps to the tree's insertion.
set keep [dbu $spare_clock_pin_keepout]
foreach clock $spare_clock_pins {
  set box [[$block findBTerm $clock] getBBox]
  lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
}

# Free stretches of each row
# A stretch keeps a site of space on each side from what stands, so that the
# spares never abut a slice register or a tap.
proc row_stretches {row_y row_x_min row_x_max} {
  global blocked site row_height
  set height [dbu $row_height]
  set taken {}
  foreach box $blocked {
    lassign $box xl yl xh yh
    if {$yh > $row_y && $yl < $row_y + $height} {
      lappend taken [list [expr {$xl - $site}] [expr {$xh + $site}]]
    }
  }
  set free {}
  set x $row_x_min
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    if {$start > $x} {
      lappend free [list $x $start]
    }
    set x [expr {max($x, $end)}]
  }
  if {$x < $row_x_max} {
    lappend free [list $x $row_x_max]
  }
  return $free
}
set stretches [dict create]
foreach row $rows {
  set y [lindex $row 0]
  set free {}
  foreach segment [dict get $segments $y] {
    lappend free {*}[row_stretches $y {*}$segment]
  }
  dict set stretches $y $free
}

# Fit one cluster
# The cluster fills neighbouring rows around its point, each row with a run of
# cells centred on the point, and takes the first rows that hold it within the
# distance limit. It returns the places, or nothing where it does not fit.
proc fit_cluster {point_x point_y} {
  global rows stretches cluster_masters site spare_cluster_rows spare_snap_limit
  set limit [dbu $spare_snap_limit]
  set widths {}
  set total 0
  foreach entry $cluster_masters {
    set width [[lindex $entry 1] getWidth]
    lappend widths $width
    incr total $width
  }
  set run [expr {($total + $spare_cluster_rows - 1) / $spare_cluster_rows}]
  set by_distance [lsort -integer -index 1 [lmap row $rows {
    list $row [expr {abs([lindex $row 0] - $point_y)}]
  }]]
  set best {}
  set best_cost Inf
  foreach first [lrange $by_distance 0 40] {
    set first_index [lsearch -exact -index 0 $rows [lindex $first 0 0]]
    if {$first_index + $spare_cluster_rows > [llength $rows]} {
      continue
    }
    set places {}
    set cost 0
    set queue [lmap entry $cluster_masters width $widths {list $entry $width}]
    for {set k 0} {$k < $spare_cluster_rows && [llength $queue] > 0} {incr k} {
      lassign [lindex $rows $first_index+$k] y orient
      set take {}
      set used 0
      while {[llength $queue] > 0 && ($used < $run || $k == $spare_cluster_rows - 1)} {
        set queue [lassign $queue item]
        lappend take $item
        incr used [lindex $item 1]
      }
      set start [expr {$point_x - $used / 2}]
      set start [expr {[$::core xMin] + (($start - [$::core xMin]) / $site) * $site}]
      set fitted ""
      foreach stretch [dict get $stretches $y] {
        lassign $stretch from to
        if {$to - $from < $used} {
          continue
        }
        set x [expr {min(max($start, $from), $to - $used)}]
        set x [expr {[$::core xMin] + (($x - [$::core xMin] + $site - 1) / $site) * $site}]
        if {$x + $used > $to} {
          continue
        }
        set distance [expr {abs($x + $used / 2 - $point_x) + abs($y - $point_y)}]
        if {$fitted eq "" || $distance < [lindex $fitted 1]} {
          set fitted [list $x $distance]
        }
      }
      if {$fitted eq ""} {
        set places {}
        break
      }
      lassign $fitted x distance
      set cost [expr {max($cost, $distance)}]
      foreach item $take {
        lassign $item entry width
        lappend places [list {*}$entry $x $y $orient $width]
        incr x $width
      }
    }
    if {[llength $places] == [llength $cluster_masters] && $cost <= $limit && $cost < $best_cost} {
      set best $places
      set best_cost $cost
    }
  }
  return $best
}

# Take a place out of its row's free stretches
proc claim {y x width} {
  global stretches site
  set kept {}
  foreach stretch [dict get $stretches $y] {
    lassign $stretch from to
    if {$x + $width + $site <= $from || $x - $site >= $to} {
      lappend kept $stretch
      continue
    }
    if {$x - $site > $from} {
      lappend kept [list $from [expr {$x - $site}]]
    }
    if {$x + $width + $site < $to} {
      lappend kept [list [expr {$x + $width + $site}] $to]
    }
  }
  dict set stretches $y $kept
}

# Place the clusters on the grid
# Grid points that fall on an SRAM or its halo move to the nearest free rows
# within the limit, and are dropped where there are none.
set pitch_x [expr {[$core dx] / $spare_columns}]
set pitch_y [expr {[$core dy] / $spare_rows}]
set clusters {}
set dropped 0
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set point_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set point_y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
    set places {}
    foreach shift_x [list 0 [expr {-$pitch_x / 2}] [expr {$pitch_x / 2}]] {
      set places [fit_cluster [expr {round($point_x + $shift_x)}] $point_y]
      if {[llength $places] > 0} {
        break
      }
    }
    if {[llength $places] == 0} {
      incr dropped
      continue
    }
    set cluster [format "k%02d" [llength $clusters]]
    lappend clusters [list $cluster $column $row_index $point_x $point_y $places]
    foreach place $places {
      lassign $place role master x y orient width
      claim $y $x $width
    }
  }
}
if {[llength $clusters] < $spare_min_clusters} {
  utl::error FLW 122 "Only [llength $clusters] spare clusters fit, and at least $spare_min_clusters are planned."
}

# Make the cells and their ties
# Every input goes to the cluster's tie-low cell but the inputs named in
# spare_tied_high, and the flops' clocks to the clock port; outputs stay open.
set clock_net [[$block findBTerm $spare_clock] getNet]
set table {}
foreach cluster $clusters {
  lassign $cluster name column row_index point_x point_y places
  set high [odb::dbNet_create $block ${spare_prefix}${name}_high]
  set low [odb::dbNet_create $block ${spare_prefix}${name}_low]
  foreach place $places {
    lassign $place role master x y orient width
    set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie_high" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {$role eq "tie_low" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {[$iterm isInputSignal] && [$iterm isClocked]} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$pin in $spare_tied_high ? $high : $low}]
      }
    }

    # A flop keeps no dont-touch mark, because the tree builder must reach its clock
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend table [list ${spare_prefix}${name}_$role [$master getName] [microns $x] [microns $y] $orient $name]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
global_connect

# Write the table of spares
# The spare check compares the final layout with this table.
set channel [open $layout_dir/spare_cells.tsv w]
puts $channel [join {name master x_um y_um orient cluster} \t]
foreach line $table {
  puts $channel [join $line \t]
}
close $channel

# Report the clusters
set area 0.0
foreach cluster $clusters {
  foreach place [lindex $cluster 5] {
    set area [expr {$area + [master_area [lindex $place 1]]}]
  }
}
set lines {}
lappend lines "spare clusters        [llength $clusters] placed, $dropped grid points without room"
lappend lines "spare cells           [llength $table], [format %.1f $area] um2"
lappend lines "grid                  $spare_columns x $spare_rows, pitch [format %.2f [microns $pitch_x]] x [format %.2f [microns $pitch_y]] um"
set report [open $report_dir/spare_cells.rpt w]
puts $report [join $lines \n]
close $report
puts "Spare cells:\n[join $lines \n]"

write_db $::env(OUTPUT_DB)
