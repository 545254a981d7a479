set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set key_width [expr {[[[ord::get_db] findMaster $key_master] getWidth] / double($dbu)}]
set key_height [expr {[[[ord::get_db] findMaster $key_master] getHeight] / double($dbu)}]
set ctx_width [expr {[[[ord::get_db] findMaster $ctx_master] getWidth] / double($dbu)}]

# FIND BY MASTER
set key_macros [dict create]
set ctx_macros [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  switch [[$inst getMaster] getName] \
    $key_master {
      if {![regexp $key_name_pattern $plain -> way depth]} {
        flow_fail "key SRAM $name: no way and depth in its name"
      }
      dict set key_macros $way,$depth $name
    } \
    $ctx_master {
      if {![regexp $ctx_name_pattern $plain -> strip]} {
        flow_fail "context SRAM $name: no strip in its name"
      }
      dict set ctx_macros $strip $name
    }
}
if {[dict size $key_macros] != $key_ways * $key_depths || [dict size $ctx_macros] != $ctx_strips} {
  flow_fail "found [dict size $key_macros] key and [dict size $ctx_macros] context SRAMs"
}

# CHANNELS
# The key channels serve four macros of 128-bit words each and take what the
# context channels leave.
set core [$block getCoreArea]
set band_x [expr {[$core xMin] / double($dbu)}]
# The SRAM pins are reached along M4 tracks, so the band is raised to the
# first height at which the pins of both masters lie on them.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridY] m4_origin m4_next
set m4_pitch [expr {$m4_next - $m4_origin}]
set pin_offsets {}
foreach master [list $key_master $ctx_master] {
  set box [lindex [[lindex [[[[ord::get_db] findMaster $master] findMTerm clk] getMPins] 0] getGeometry] 0]
  lappend pin_offsets [expr {([$box yMin] + [$box yMax]) / 2 % $m4_pitch}]
}
if {[llength [lsort -unique $pin_offsets]] != 1} {
  flow_fail "the SRAM masters' pins are on different M4 grids"
}
set band_dbu [$core yMin]
while {($band_dbu + [lindex $pin_offsets 0] - $m4_origin) % $m4_pitch} {
  incr band_dbu
}
set band_y [expr {$band_dbu / double($dbu)}]
set band_width [expr {[$core dx] / double($dbu)}]
set key_channels [expr {$key_ways / 2}]
set ctx_channels [expr {$ctx_strips / 2}]
set key_channel [expr {($band_width - $key_ways * $key_width - $ctx_strips * $ctx_width
  - $ctx_channels * $ctx_channel_width) / $key_channels}]
set key_channel [expr {floor($key_channel * 1000) / 1000.0}]
if {$key_channel < $min_channel_width || $ctx_channel_width < $min_channel_width} {
  flow_fail "SRAM channels of $key_channel and $ctx_channel_width um, at least $min_channel_width wanted"
}

# PLACE
# The band runs west to east as W0 | W1 W2 | W3 C0 | C1 C2 | C3, with a channel
# at each bar. Key way w stands in column w, depth 0 below depth 1. The first
# column of each pair is mirrored, so that the pins, on the left edge of an
# unmirrored macro, face the channel between the two.
set columns {}
for {set way 0} {$way < $key_ways} {incr way} {
  lappend columns key $way $key_width
}
for {set strip 0} {$strip < $ctx_strips} {incr strip} {
  lappend columns ctx $strip $ctx_width
}
set x $band_x
set column 0
foreach {kind index width} $columns {
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  if {$kind eq "key"} {
    for {set depth 0} {$depth < $key_depths} {incr depth} {
      set y [expr {$band_y + $depth * ($key_height + $key_depth_gap)}]
      place_macro -macro_name [dict get $key_macros $index,$depth] -location [list $x $y] \
        -orientation $orient -exact
    }
    set channel $key_channel
  } else {
    place_macro -macro_name [dict get $ctx_macros $index] -location [list $x $band_y] \
      -orientation $orient -exact
    set channel $ctx_channel_width
  }
  set x [expr {$x + $width + ($column % 2 ? 0 : $channel)}]
  incr column
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "Macros: key channels %.3f um, context channels %.3f um" $key_channel $ctx_channel_width]
