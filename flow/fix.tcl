source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# DESIGN
# Hold and removal are judged at the fast corner alone, as sign-off times them,
# on wires extracted from the routed layout. Each mode is mended in a session of
# its own, because constraints read after another mode's keep that mode's
# exceptions (the functional mode's false hold path from rst_core_n hides the
# shift mode's removal checks).
#
# The stage mends the base's routed layout in build/flow, or with FIX_REVISION
# set, an ECO revision's routed layout in its own folder with its own
# constraints.
set mode $::env(FIX_MODE)
if {[info exists ::env(FIX_REVISION)] && $::env(FIX_REVISION) ne ""} {
  set build_dir build/$::env(FIX_REVISION)/flow
  set report_dir $build_dir/reports
  set func_sdc build/$::env(FIX_REVISION)/src/constraints/eru_func.sdc
  set shift_sdc build/$::env(FIX_REVISION)/src/constraints/eru_shift.sdc
}
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set source_db $::env(FIX_FROM)
set target_db $::env(FIX_TO)
read_db $build_dir/$source_db.odb
foreach lib $corner_libs(fast) {
  read_liberty $lib
}
set ::clock_tree_built 1
source $kit/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}
# Extracted wires reach timing through a SPEF of the session's own.
proc extract_wires {} {
  set spef $::build_dir/5_fix_$::mode.spef
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract_wires
read_sdc_strict $sdc

# MISSES
# Every endpoint under the hold margin, with its worst slack.
proc min_misses {} {
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  return $misses
}

set misses [min_misses]
set channel [open $report_dir/5_fix_$mode.rpt w]
puts $channel "Endpoints under the $hold_margin ps hold margin at the fast corner in mode $mode: [dict size $misses]"
if {[dict size $misses] > $fix_max_endpoints} {
  flow_fail "[dict size $misses] endpoints miss hold, more than the $fix_max_endpoints that this stage mends"
}

# With no endpoint under the margin the layout is written as it came.
if {[dict size $misses]} {
  # DELAY BUFFERS
  # Each endpoint gets a chain of buffers in front of its own pin, enough to cover
  # the miss at the smallest delay that one buffer gives at the fast corner.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set touched_nets {}
  dict for {pin slack} $misses {
    set count [expr {int(ceil(($hold_margin - $slack) / $fix_buffer_delay))}]
    puts $channel [format "%-60s %7.1f ps, %d buffers" [get_full_name $pin] $slack $count]
    set term [sta::sta_to_db_pin $pin]
    lappend touched_nets [$term getNet]
    set box [[$term getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $fix_buffer -load_pins $pin -location $location \
        -buffer_name fix_hold -net_name fix_hold
    }
  }

  # PLACEMENT
  # Only the new buffers move; every cell of the routed layout stays where it is.
  # A layout that already has its fill (an ECO revision's) gives it up for the
  # new buffers and gets it again after routing.
  set filled 0
  foreach inst [$block getInsts] {
    foreach pattern $fill_cells {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set filled 1
        break
      }
    }
    if {$filled} break
  }
  if {$filled} {
    remove_fillers
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # ROUTING
  foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched_nets [$term getNet]
      }
    }
  }
  foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set congestion $report_dir/5_fix_${mode}_congestion.rpt
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion]} {
    flow_fail "incremental global routing leaves overflow, see $congestion"
  }
  detailed_route -output_drc $report_dir/5_fix_${mode}_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/5_fix_${mode}_antenna.rpt]
  if {$antennas} {
    flow_fail "$antennas antenna violations after detailed routing"
  }

  if {$filled} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
  }
}

# RESULT
# The layout is written ahead of extraction, which drops the router's patches.
# Where nothing was mended, the files read are copied, since this session's
# first extraction has already gone over them.
if {[dict size $misses]} {
  write_db $build_dir/$target_db.odb
  write_def $build_dir/$target_db.def
} else {
  file copy -force $build_dir/$source_db.odb $build_dir/$target_db.odb
  file copy -force $build_dir/$source_db.def $build_dir/$target_db.def
}
write_verilog $build_dir/$target_db.v
extract_wires
set left [min_misses]
puts $channel "Endpoints under the margin after the fix: [dict size $left]"
dict for {pin slack} $left {
  puts $channel [format "%-60s %7.1f ps" [get_full_name $pin] $slack]
}
close $channel
