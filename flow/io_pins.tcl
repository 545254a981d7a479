set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# EDGE SLOTS
# Ingress and egress share one list of heights from the macro band up to the
# keep-out, so byte k of in_data and out_data stands at the same height on both
# sides. Byte 0 (bits 511:504), whose header fields feed the lookups, is next to
# the macro band.
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set slot_y0 [expr {$band_top + $macro_halo + $pin_edge_gap}]
set slot_y1 [expr {[lindex $keepout 1] - $pin_edge_gap}]
set ingress_control [concat in_valid in_ready in_sop in_eop [bus in_empty 5 0] in_dir [bus in_ctx 10 0]]
set egress_control [concat out_valid out_ready out_sop out_eop [bus out_empty 5 0] out_host \
  [bus out_reason 3 0] [bus out_ctx 10 0]]
set control_slots [expr {max([llength $ingress_control], [llength $egress_control])}]
set clock_slots 2
set slot_count [expr {$control_slots + 512 + $clock_slots}]
set slot_pitch [expr {($slot_y1 - $slot_y0) / ($slot_count - 1)}]
set centre_slot [expr {round(($die_y1 / 2 - $slot_y0) / $slot_pitch)}]

# WEST AND EAST
# The two slots nearest the middle of the west edge carry clk_core and
# rst_core_n, and stay empty on the east edge.
set west [concat $ingress_control [lrepeat [expr {$control_slots - [llength $ingress_control]}] {}] \
  [bus in_data 511 0]]
set east [concat $egress_control [lrepeat [expr {$control_slots - [llength $egress_control]}] {}] \
  [bus out_data 511 0]]
set west [linsert $west $centre_slot clk_core rst_core_n]
set east [linsert $east $centre_slot {} {}]
set slot 0
foreach west_pin $west east_pin $east {
  set y [expr {$slot_y0 + $slot * $slot_pitch}]
  incr slot
  if {$west_pin ne ""} {
    place_pin -pin_name $west_pin -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
  }
  if {$east_pin ne ""} {
    place_pin -pin_name $east_pin -layer $side_pin_layer -location [list $die_x1 $y] -force_to_die_boundary
  }
}

# NORTH
# AHB-Lite sits in one group over the slave, with clk_ahb in its middle. The scan
# chains run in strips from west to east, so their pins follow that order on
# both sides of the group, with chain 39 (clk_ahb) inside it.
proc place_row {pins x0 x1 y layer} {
  set pitch [expr {($x1 - $x0) / max(1, [llength $pins])}]
  set x [expr {$x0 + $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
set ahb_group [concat ahb_hsel [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] ahb_hready \
  [bus ahb_haddr 15 0] [bus ahb_hwdata 31 0] ahb_hresetn clk_ahb [bus ahb_hrdata 31 0] \
  ahb_hreadyout ahb_hresp "scan_in\[$ahb_chain\]" "scan_out\[$ahb_chain\]" scan_en scan_mode]
set ahb_x0 [expr {$ahb_pin_centre - [llength $ahb_group] * $ahb_pin_pitch / 2}]
set ahb_x1 [expr {$ahb_pin_centre + [llength $ahb_group] * $ahb_pin_pitch / 2}]
set north_x0 $pin_edge_gap
set north_x1 [expr {[lindex $keepout 0] - $pin_edge_gap}]
set scan_west {}
set scan_east {}
set core_width_um [expr {[[$block getCoreArea] dx] / double($dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $ahb_chain} continue
  set strip_x [expr {$core_margin + ($chain + 0.5) * $core_width_um / ($scan_chains - 1)}]
  if {$strip_x < $ahb_pin_centre} {
    lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
place_row $scan_west $north_x0 [expr {$ahb_x0 - $pin_edge_gap}] $die_y1 $north_pin_layer
place_row $ahb_group $ahb_x0 $ahb_x1 $die_y1 $north_pin_layer
place_row $scan_east [expr {$ahb_x1 + $pin_edge_gap}] $north_x1 $die_y1 $north_pin_layer

# SIDE PIN GUARDS
# Near the edge, M4 is blocked except for a corridor along each side pin, as
# wide as the pin's window in the abstract, so no other net's wire comes where
# a top's wire to the pin must pass. The corridor keeps the wide-metal spacing
# from the pin's own track, so that track is the only one a wire can use in it.
if {$side_pin_guard > 0} {
  set guard_layer [[ord::get_db_tech] findLayer $side_pin_layer]
  set guard [expr {round($side_pin_guard * $dbu)}]
  set clear [expr {round($side_pin_guard_clearance * $dbu)}]
  set guards 0
  foreach edge {west east} {
    set x0 [expr {$edge eq "west" ? [$die xMin] : [$die xMax] - $guard}]
    set spans {}
    foreach term [$block getBTerms] {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $guard_layer} continue
          if {($edge eq "west") != ([$box xMin] == [$die xMin])} continue
          lappend spans [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
        }
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set pitch [expr {round($slot_pitch * $dbu)}]
    set y [expr {[lindex $spans 0 0] - $pitch}]
    foreach span [concat $spans [list [list [expr {[lindex $spans end 1] + $pitch}] {}]]] {
      lassign $span low high
      if {$low > $y} {
        odb::dbObstruction_create $block $guard_layer $x0 $y [expr {$x0 + $guard}] $low
        incr guards
      }
      set y $high
    }
  }
  puts [format "Pins: %d guards of %.3f um on %s" $guards $side_pin_guard $side_pin_layer]
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    flow_fail "port [$term getName] has no pin"
  }
}
puts [format "Pins: side pitch %.3f um from y %.2f to %.2f" $slot_pitch $slot_y0 $slot_y1]
