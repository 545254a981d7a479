# Layout tool hook for the stage scripts (flow/place.tcl, flow/cts.tcl,
# flow/route.tcl) and the hand-off scripts (flow/handoff_abstract.tcl,
# flow/handoff_trial.tcl): the options and commands of laypnr that OpenROAD's
# do not have, behind procedures that these scripts call.

# Options of clock_tree_synthesis: the skew limit, the tree's own and the
# router's reserve together, and the slew limit at register clock pins, from
# the settings' clock_max_skew and clock_max_sink_slew.
proc tree_limits {} {
  return [list -max_skew $::clock_max_skew -max_sink_slew $::clock_max_sink_slew]
}

# repair_design that also repairs the nets of inputs held by case analysis
# (scan_en and scan_mode in the functional mode).
proc repair_design_all_ports {} {
  repair_design -case_ports
}

# Every failing path's endpoint and slack as a table (laypnr's own report).
proc report_failing_table {path} {
  report_failing_paths -format tsv -file $path
}

# Detailed route of the routing trial without timing, between the given layers.
proc route_trial_detail {drc_report bottom_layer top_layer} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -no_timing -verbose 1
}

# Shapes of a routed wire with laypnr's wire shape iterator: {wire BOX} for a
# segment and {via BOX BOX ...} for a via, each BOX {layer x0 y0 x1 y1} in
# database units. A via that is not the technology's is an error.
proc wire_shapes {wire} {
  global wire_shape_iterator wire_shape
  if {![info exists wire_shape_iterator]} {
    set wire_shape_iterator [odb::dbWireShapeItr]
    set wire_shape [odb::dbShape]
  }
  set shapes {}
  $wire_shape_iterator begin $wire
  while {[$wire_shape_iterator next $wire_shape]} {
    if {![$wire_shape isVia]} {
      lappend shapes [list wire [list [[$wire_shape getTechLayer] getName] \
        [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]]
      continue
    }
    set via [$wire_shape getTechVia]
    if {$via eq "NULL"} {
      error "a via that is not the technology's"
    }
    lassign [$wire_shape getViaXY] x y
    set entry via
    foreach box [$via getBoxes] {
      lappend entry [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
        [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    lappend shapes $entry
  }
  return $shapes
}
