set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# The widest cells are placed first, nearest the group's point.
set group_cells {}
foreach {kind master_name count tie} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "spare cell $master_name is in no library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $kind $index $master $tie]
  }
}
foreach {kind master_name} [list tiehi $spare_tie_high tielo $spare_tie_low] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "spare tie cell $master_name is in no library"
  }
  lappend group_cells [list $kind 0 $master {}]
}
set group_cells [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $group_cells]

# BAND AND CHANNELS
# Stacked macros share a column. Columns pair up around the channels, in the
# band's order W0 | W1, W2 | W3, C0 | C1, C2 | C3.
set columns [dict create]
set band_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
  set band_top [expr {max($band_top, [$box yMax])}]
}
set lefts [lsort -integer [dict keys $columns]]
if {[llength $lefts] != $key_ways + $ctx_strips} {
  flow_fail "[llength $lefts] SRAM columns found, [expr {$key_ways + $ctx_strips}] expected"
}
set channels [dict create]
for {set index 0} {$index < [llength $lefts]} {incr index 2} {
  set names {}
  foreach column [list $index [expr {$index + 1}]] {
    lappend names [expr {$column < $key_ways ? "W$column" : "C[expr {$column - $key_ways}]"}]
  }
  dict set channels [join $names |] [list [dict get $columns [lindex $lefts $index]] \
    [lindex $lefts [expr {$index + 1}]]]
}
foreach name $spare_channels {
  if {![dict exists $channels $name]} {
    flow_fail "spare channel $name is not a channel of the band"
  }
}

# ROWS
# A row between the macros of a pair belongs to its channel, every other row
# to the datapath.
set row_height 0
set row_y0 ""
set area_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area datapath
  dict for {name gap} $channels {
    lassign $gap left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set area $name
    }
  }
  dict lappend area_rows $area $row
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$row_y0 eq "" || [$box yMin] < $row_y0} {
    set row_y0 [$box yMin]
  }
}

proc rows_extent {rows} {
  set x0 ""
  foreach row $rows {
    set box [$row getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

# GRID
# A site at the middle of a grid cell lies half a pitch from the group in each
# direction, so the pitch is the reach less the allowance for the group's own
# spread and a site of legalization, over both halves.
set die [$block getDieArea]
set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
lassign [rows_extent [dict get $area_rows datapath]] x0 - x1 y1
set y0 $band_top
set pitch [expr {($spare_reach - $spare_spread) * $dbu}]
set grid_columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
set grid_rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
set pitch_x [expr {($x1 - $x0) / double($grid_columns)}]
set pitch_y [expr {($y1 - $y0) / double($grid_rows)}]
set points {}
set skipped 0
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {round($x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($y0 + ($grid_row + 0.5) * $pitch_y)}]
    if {$x >= $keepout_x0 && $y >= $keepout_y0} {
      incr skipped
      continue
    }
    lappend points [list d${column}r${grid_row} $x $y datapath]
  }
}
set report [open $report_dir/3_place_spares.rpt w]
puts $report [format "datapath %.3f to %.3f um by %.3f to %.3f um: %d x %d groups at %.3f x %.3f um,\
  %.3f um from a grid cell's middle to its group, %d in the keep-out left out" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$y1 / double($dbu)}] $grid_columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  [expr {($pitch_x + $pitch_y) / 2 / $dbu}] $skipped]

# Channel groups stand on the channel's middle line, one to each stretch of
# spare_channel_pitch.
foreach name $spare_channels {
  if {![dict exists $area_rows $name]} {
    flow_fail "spare channel $name has no rows"
  }
  lassign [rows_extent [dict get $area_rows $name]] cx0 cy0 cx1 cy1
  set count [expr {max(1, round(($cy1 - $cy0) / ($spare_channel_pitch * $dbu)))}]
  set step [expr {($cy1 - $cy0) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list [string map {| {}} $name]n$index [expr {($cx0 + $cx1) / 2}] \
      [expr {round($cy0 + ($index + 0.5) * $step)}] $name]
  }
  puts $report [format "channel %s %.3f to %.3f um: %d groups at %.3f um" $name \
    [expr {$cy0 / double($dbu)}] [expr {$cy1 / double($dbu)}] $count [expr {$step / $dbu}]]
}
foreach name [dict keys $channels] {
  if {$name ni $spare_channels} {
    puts $report "channel $name: no spares"
  }
}

# TAKEN SITES
# Fixed cells take the sites they cover. A cell from global placement takes
# the sites of the row that holds its middle, where legalization will put it.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    set first [expr {([$box yMin] - $row_y0) / $row_height}]
    set last [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
  } else {
    set first [expr {(([$box yMin] + [$box yMax]) / 2 - $row_y0) / $row_height}]
    set last $first
  }
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}

set rows_at [dict create]
dict for {area rows} $area_rows {
  foreach row $rows {
    dict lappend rows_at [expr {([[$row getBBox] yMin] - $row_y0) / $row_height}] [list $row $area]
  }
}

# Free sites of one row piece within the window, as a list of 0 and 1.
proc free_sites {row first count} {
  global taken row_y0 row_height
  set box [$row getBBox]
  set site_width [$row getSpacing]
  set free [lrepeat $count 1]
  set index [expr {([$box yMin] - $row_y0) / $row_height}]
  if {![dict exists $taken $index]} {
    return $free
  }
  set left [expr {[$box xMin] + $first * $site_width}]
  set right [expr {$left + $count * $site_width}]
  foreach span [dict get $taken $index] {
    lassign $span xa xb
    if {$xb <= $left || $xa >= $right} continue
    set from [expr {max(0, ($xa - $left) / $site_width)}]
    set to [expr {min($count - 1, ($xb - $left - 1) / $site_width)}]
    for {set site $from} {$site <= $to} {incr site} {
      lset free $site 0
    }
  }
  return $free
}

# PLACEMENT
# Each cell takes the free sites nearest the group's point, within a window
# that widens until the group fits.
set spare_insts {}
set spare_flops {}
set tie_nets {}
set clock_net [[$block findBTerm clk_core] getNet]

proc place_group {group gx gy area} {
  global dbu group_cells rows_at row_y0 row_height
  set half 4.0
  while {$half <= 16.0} {
    set window [expr {round($half * $dbu)}]
    set pieces {}
    set first_row [expr {max(0, ($gy - $window - $row_y0) / $row_height)}]
    set last_row [expr {($gy + $window - $row_y0) / $row_height}]
    for {set index $first_row} {$index <= $last_row} {incr index} {
      if {![dict exists $rows_at $index]} continue
      foreach entry [dict get $rows_at $index] {
        lassign $entry row row_area
        if {$row_area ne $area} continue
        set box [$row getBBox]
        set site_width [$row getSpacing]
        set first [expr {max(0, ($gx - $window - [$box xMin]) / $site_width)}]
        set last [expr {min(([$box xMax] - [$box xMin]) / $site_width, ($gx + $window - [$box xMin]) / $site_width)}]
        if {$last <= $first} continue
        set count [expr {$last - $first}]
        lappend pieces [list $row $first [free_sites $row $first $count]]
      }
    }
    set plan {}
    foreach cell $group_cells {
      lassign $cell kind index master
      set width [$master getWidth]
      set best ""
      set piece_index 0
      foreach piece $pieces {
        lassign $piece row first free
        set box [$row getBBox]
        set site_width [$row getSpacing]
        set sites [expr {int(ceil($width / double($site_width)))}]
        set distance_y [expr {abs([$box yMin] + [$box yMax] - 2 * $gy) / 2}]
        set run 0
        for {set site 0} {$site < [llength $free]} {incr site} {
          set run [expr {[lindex $free $site] ? $run + 1 : 0}]
          if {$run < $sites} continue
          set start [expr {$site - $sites + 1}]
          set x [expr {[$box xMin] + ($first + $start) * $site_width}]
          set distance [expr {abs($x + $width / 2 - $gx) + $distance_y}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $piece_index $start $sites $x [$box yMin] [$row getOrient]]
          }
        }
        incr piece_index
      }
      if {$best eq ""} break
      lassign $best - piece_index start sites x y orient
      set free [lindex $pieces $piece_index 2]
      for {set site $start} {$site < $start + $sites} {incr site} {
        lset free $site 0
      }
      lset pieces $piece_index 2 $free
      lappend plan [list $cell $x $y $orient]
    }
    if {[llength $plan] == [llength $group_cells]} {
      return $plan
    }
    set half [expr {$half * 2}]
  }
  flow_fail "spare group $group finds no room within 16 um of its point"
}

foreach point $points {
  lassign $point group gx gy area
  set high [odb::dbNet_create $block spare_${group}_high]
  set low [odb::dbNet_create $block spare_${group}_low]
  lappend tie_nets $high $low
  foreach placed [place_group $group $gx $gy $area] {
    lassign $placed cell x y orient
    lassign $cell kind index master tie
    set name [expr {$kind in {tiehi tielo} ? "spare_${group}_$kind" : "spare_${group}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    dict lappend taken [expr {($y - $row_y0) / $row_height}] [list [$box xMin] [$box xMax]]
    lappend spare_insts $inst

    # Inputs on the group's ties, the flop on the core clock's root. Its scan
    # pins are stitched with the rest.
    switch $kind {
      tiehi { [$inst findITerm H] connect $high }
      tielo { [$inst findITerm L] connect $low }
      flop {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        lappend spare_flops $inst
      }
      default {
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL"} {
            $term connect [expr {$tie eq "high" ? $high : $low}]
          }
        }
      }
    }
  }
  puts $report [format "group %-10s %-8s at %9.3f %9.3f um" $group $area \
    [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
}

# KEEPING THEM
# Repair must neither size, buffer nor remove the spare gates and their ties.
# The flops stay free, because the tree builder stops at a dont_touch sink.
set kept [lmap inst $spare_insts { expr {$inst in $spare_flops ? [continue] : [$inst getName]} }]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

set spare_area 0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [format "%d groups, %d cells, %.2f um2" [llength $points] [llength $spare_insts] $spare_area]
puts $report "spares: $summary"
close $report
puts "Spares: $summary, see $report_dir/3_place_spares.rpt"
