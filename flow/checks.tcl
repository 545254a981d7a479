proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# An SDC query that finds nothing stops the stage, so no constraint is lost unseen.
proc read_sdc_strict {args} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}$args} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    flow_fail "constraints [lindex $args end]: $message"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other bounds} $boxes {
      lassign $bounds u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  puts "Macros: [expr {[llength $boxes] / 2}] fixed, inside the core, on grid, without overlap"
}

# Every supply pin of every instance must be on VDD or VSS, and each net must be one connected grid.
proc check_supplies {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    flow_fail "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    set options [list -net $net -error_file $::report_dir/${stage}_grid_$net.rpt]
    if {$stage eq "2_floorplan"} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_fail "power grid $net: $message"
    }
  }
  puts "Supplies: every supply pin connected, VDD and VSS grids whole"
}

proc check_unconstrained {stage} {
  set file $::report_dir/${stage}_unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match -nocase "*unconstrained*" $text]} {
    flow_fail "unconstrained endpoints, see $file"
  }
  puts "Constraints: no unconstrained endpoint"
}
