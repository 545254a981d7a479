source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# REVISION
set revision $::env(ECO_REVISION)
set eco_dir build/$revision/flow
set report_dir $eco_dir/reports
file mkdir $report_dir
set func_sdc build/$revision/src/constraints/eru_func.sdc
set shift_sdc build/$revision/src/constraints/eru_shift.sdc
source $eco_dir/cone.tcl

# DESIGN
read_db $build_dir/6_final.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Registers, clock gates and macros by their RTL name, which synthesis keeps.
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

# INCREMENTAL ROUTING
remove_fillers
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW FLOPS
# Flops that only the revision has are built as scan flops under the revision's
# register names. Their clock and scan pins are joined once they are placed.
set new_cells {}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name clock_kind clock_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set registers [regsub {\$.*$} $name {}] $inst
  lappend new_flops [list $inst $clock_kind $clock_name]
  lappend new_cells $inst
}

# CONE COPY
# Internal nets are made new. A leaf is the output of an existing register or
# macro, or a port after its port buffer, so the port keeps a single load.
set nets [dict create]
set touched_nets {}

proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [lmap term [[[lindex $loads 0] getInst] getITerms] \
      { expr {[$term isOutputSignal] ? $term : [continue]} }]
    return [[lindex $output 0] getNet]
  }
  return $net
}

foreach leaf $eco_leaves {
  lassign $leaf placeholder kind name pin
  if {$kind eq "port"} {
    set net [port_net $name]
  } else {
    if {![dict exists $registers $name]} {
      flow_fail "leaf register $name is not in the database"
    }
    set term [[dict get $registers $name] findITerm $pin]
    if {$term eq "NULL"} {
      flow_fail "leaf register $name has no pin $pin"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $placeholder]
      $term connect $net
    }
  }
  dict set nets $placeholder $net
  lappend touched_nets $net
}

proc cone_net {placeholder} {
  if {![dict exists $::nets $placeholder]} {
    dict set ::nets $placeholder [odb::dbNet_create $::block $placeholder]
  }
  dict get $::nets $placeholder
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin placeholder} $pins {
    [$inst findITerm $pin] connect [cone_net $placeholder]
  }
  lappend new_cells $inst
}

# ENDPOINTS
# Each endpoint moves to its new cone. An output port's buffer takes the new
# net at its input.
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin placeholder
  if {$kind eq "port"} {
    set driver [lmap term [[[$block findBTerm $name] getNet] getITerms] \
      { expr {[$term isOutputSignal] ? $term : [continue]} }]
    set buffer [[lindex $driver 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      flow_fail "output $name has no port buffer"
    }
    set term [lindex [lmap term [$buffer getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
  } else {
    set term [[dict get $registers $name] findITerm $pin]
  }
  lappend old_nets [$term getNet]
  $term disconnect
  $term connect [cone_net $placeholder]
}

# DEAD LOGIC
# Gates whose outputs no longer drive anything go, back through their inputs.
# Registers, clock gates, macros and ports stay.
set removed {}
set destroyed [dict create]
set todo $old_nets
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {$net eq "NULL" || [dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $loads]} {
    lappend touched_nets $net
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    set busy 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend todo [$other getNet]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
set touched_nets [lsort -unique [lmap net $touched_nets { expr {[dict exists $destroyed $net] ? [continue] : $net} }]]
puts "ECO: [llength $new_cells] cells copied, [llength $removed] removed"

# PLACEMENT
# New cells start where their nets pull them, between the registers that they
# join, and the detailed placer moves them into free sites with every other
# cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_insts {} {
  lmap inst [$::block getInsts] { expr {[dict exists $::base_insts [$inst getName]] ? [continue] : $inst} }
}

proc place_near {cells} {
  set fixed_x 0
  set fixed_y 0
  set fixed 0
  set position [dict create]
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[$neighbour getPlacementStatus] eq "NONE" || $neighbour in $cells} continue
        lassign [centre $neighbour] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed
      }
    }
  }
  if {!$fixed} {
    flow_fail "new cells touch no placed cell"
  }
  foreach inst $cells {
    dict set position $inst [list [expr {$fixed_x / $fixed}] [expr {$fixed_y / $fixed}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $position $neighbour]} {
            lassign [dict get $position $neighbour] x y
          } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
            lassign [centre $neighbour] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $cells {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

place_near $new_cells

# Clock port behind a register, through clock gates and buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# CLOCK LEAVES
# A new flop hangs on the nearest leaf net of its clock gate's tree (or of the
# clock port's, for flops without a gate) that stays within the largest load
# that the tree builder gave a leaf of that clock.
proc clock_leaves {root {through_gates 0}} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set sinks 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {([regexp {^(BUF|CKBUF)} $master] && $pin eq "A")
          || ($through_gates && [string match ICG* $master] && $pin eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

set hung {}
set limits [dict create]
foreach flop $new_flops {
  lassign $flop inst clock_kind clock_name
  if {$clock_kind eq "port"} {
    set root [[$block findBTerm $clock_name] getNet]
  } else {
    set root [[[dict get $registers $clock_name] findITerm GCLK] getNet]
  }
  set leaves [clock_leaves $root]
  if {![llength $leaves]} {
    flow_fail "clock $clock_name has no leaf net for [$inst getName]"
  }
  set domain [clock_domain [lindex [lmap term [[lindex $leaves 0 0] getITerms] \
    { expr {[[$term getMTerm] getName] eq "CLK" && [$term isInputSignal] ? [$term getInst] : [continue]} }] 0]]
  if {![dict exists $limits $domain]} {
    set all [clock_leaves [[$block findBTerm $domain] getNet] 1]
    dict set limits $domain [tcl::mathfunc::max {*}[lmap leaf $all { lindex $leaf 1 }]]
  }
  set limit [dict get $limits $domain]
  lassign [centre $inst] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {$sinks + 1 > $limit} continue
    lassign [centre [net_driver $net]] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    flow_fail "every leaf of $clock_name is at its largest load"
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  lappend hung [$inst getName]
  puts "ECO: [$inst getName] on clock leaf [[lindex $best 0] getName]"
}

# SCAN CHAINS
# A new flop goes into the chain of its domain just ahead of the nearest scan
# flop there, and a new synchronizer stage comes with the stage that it feeds.
# The flop that it goes ahead of is never a later synchronizer stage, so the
# stages of a synchronizer stay next to each other.
set later_stages [lmap {first second} $sync_stage_pairs { set second }]
set first_stages [lmap {first second} $sync_stage_pairs { set first }]
proc stage_of {inst stages} {
  set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
  foreach stage $stages {
    if {[regexp [format {^(.*)\.%s(\[\d+\])?$} $stage] $name -> prefix bit]} {
      return [list $prefix $bit $stage]
    }
  }
  return {}
}

# Followers of new first stages are found first, so that each joins its first
# stage's unit and no other.
set followers [dict create]
foreach flop $new_flops {
  set inst [lindex $flop 0]
  set first [stage_of $inst $first_stages]
  if {![llength $first]} continue
  lassign $first prefix bit stage
  set follower [lindex $sync_stage_pairs [expr {[lsearch -exact $sync_stage_pairs $stage] + 1}]]
  foreach other $new_flops {
    set candidate [lindex $other 0]
    if {[regsub {\$.*$} [string map {\\ {}} [$candidate getName]] {}] eq "$prefix.$follower$bit"} {
      dict set followers $inst $candidate
    }
  }
}
set units {}
set following [dict values $followers]
foreach flop $new_flops {
  set inst [lindex $flop 0]
  if {$inst in $following} continue
  set unit [list $inst]
  if {[dict exists $followers $inst]} {
    lappend unit [dict get $followers $inst]
  }
  lappend units $unit
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && ![llength [stage_of $inst $later_stages]]} {
    lappend scan_flops $inst
  }
}
foreach unit $units {
  set head [lindex $unit 0]
  set domain [clock_domain $head]
  lassign [centre $head] x y
  set best {}
  foreach inst $scan_flops {
    lassign [centre $inst] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best ne "" && $distance >= [lindex $best 1]} continue
    if {[clock_domain $inst] ne $domain} continue
    set best [list $inst $distance]
  }
  if {$best eq ""} {
    flow_fail "no scan flop in the domain $domain of [$head getName]"
  }
  set next [lindex $best 0]
  set shift_in [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  lappend touched_nets $shift_in
  foreach inst $unit {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $shift_in
    set shift_in [[$inst findITerm QN] getNet]
    if {$shift_in eq "NULL"} {
      set shift_in [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
      [$inst findITerm QN] connect $shift_in
    }
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $shift_in
  puts "ECO: [join [lmap inst $unit { $inst getName }] {, }] ahead of [$next getName] in the $domain chain"
}

legalize_new
global_connect

# TIMING REPAIR
# Only the new cells and their nets may change, so every other instance and
# net is held for the repair.
proc hold_unchanged {flag} {
  set fresh [dict create]
  foreach inst [new_insts] {
    dict set fresh $inst 1
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set fresh [$term getNet] 1
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $fresh $inst] && ![dict exists $::held_before $inst]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {(![dict exists $fresh $net] || $net in $::touched_nets) && ![dict exists $::held_before $net]} {
      $net setDoNotTouch $flag
    }
  }
}

set held_before [dict create]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    dict set held_before $object 1
  }
}

# The copied cones are repaired to a setup margin, because the synthesis
# that made them met the clock with a far shorter wire estimate.
set eco_setup_margin 100

# The constraints are read again, since they may name the new registers.
read_sdc_strict $func_sdc
estimate_parasitics -placement
hold_unchanged 1
repair_design
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin

# New scan paths are repaired for hold in shift mode too, as the clock tree
# stage does for the base.
if {[llength $new_flops]} {
  read_sdc_strict $shift_sdc
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  read_sdc_strict $func_sdc
}
hold_unchanged 0
set repaired [new_insts]
set unplaced [lmap inst $repaired { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]
if {[llength $unplaced]} {
  place_near $unplaced
}
legalize_new
global_connect
check_placement -verbose

# ROUTING
# Every net of a new cell and every net that lost a load is routed again.
foreach inst [new_insts] {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [$term getNet]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion $report_dir/eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  flow_fail "incremental global routing leaves overflow, see $congestion"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/eco_global_route_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_global_route_slack.rpt

detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antennas} {
  flow_fail "$antennas antenna violations after detailed routing"
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose
check_unconstrained 6_eco
check_macros
check_supplies 6_eco

set channel [open $report_dir/eco_edits.rpt w]
foreach inst [new_insts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $channel "removed $line"
}
puts $channel "rerouted nets: [llength $touched_nets]"
close $channel

# Sign-off's frozen check takes the swept gates and the flops on clock leaves
# as changes that the ECO makes.
set channel [open $eco_dir/frozen_except.toml w]
puts $channel "\[frozen\]"
set changes [concat [lmap line $removed { lindex $line 0 }] $hung]
puts $channel "except = \[[join [lmap name $changes { format {"%s"} [string map {\\ {}} $name] }] {, }]\]"
close $channel

# The fix stage then mends hold on the extracted wires and writes 6_final.
write_db $eco_dir/6_eco.odb
write_def $eco_dir/6_eco.def
write_verilog $eco_dir/6_eco.v
