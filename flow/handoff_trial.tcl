# ROUTING TRIAL AT A TOP
# The smallest top that reaches every signal pin of the block: a die larger
# than the block by trial_margin on every side, the abstract placed in it as a
# fixed macro, one top pin on the die's edge facing each signal pin of the
# block, on the pin's layer and in line with it, and a net from each top pin to
# its block pin. The supplies are left out. The nets get global and detailed
# routing on M2 to M7. The trial fails when a block pin has no access point,
# when a net is left open, or when the router leaves any violation; it prints
# the pin count, the pins without access and the routed net count.
source flow/settings.tcl
source flow/checks.tcl
source tools/pin_access.tcl
source tools/layout.tcl
set_thread_count $threads
set abstract $::env(ERU_LEF)
set out $::env(ERU_TRIAL)
set cell $::env(ERU_CELL)
file mkdir $out

# The margin is a multiple of every track pitch of M2 to M7 and of the row
# height (8.64 um), so the block's pins stay on the top's tracks.
set trial_margin 8.64
set trial_layers M2-M7

# TOP
foreach lef $lef_files {
  read_lef $lef
}
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $cell]
if {$master eq "NULL"} {
  flow_fail "$abstract holds no macro $cell"
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip eru_trial]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($trial_margin * $dbu)}]
set width [$master getWidth]
set height [$master getHeight]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
source $kit/openRoad/make_tracks.tcl
set inst [odb::dbInst_create $block $master u_eru]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# PINS AND NETS
# Each block pin shape lies on one edge of the block; its top pin has the
# same size on the facing die edge.
set pin_count 0
set block_pins [dict create]
set faults {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$term getIoType]
  $bterm setSigType SIGNAL
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      set x0 [expr {[$box xMin] + $margin}]
      set y0 [expr {[$box yMin] + $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      if {[$box xMin] == 0} {
        set top [list 0 $y0 $dx $y1]
      } elseif {[$box xMax] == $width} {
        set top [list [expr {$die_x - $dx}] $y0 $die_x $y1]
      } elseif {[$box yMax] == $height} {
        set top [list $x0 [expr {$die_y - $dy}] $x1 $die_y]
      } elseif {[$box yMin] == 0} {
        set top [list $x0 0 $x1 $dy]
      } else {
        lappend faults "pin $name lies on no edge of the block"
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$top
      $bpin setPlacementStatus FIRM
      lappend shapes [list [$layer getName] $x0 $y0 $x1 $y1] [list [$layer getName] {*}$top]
    }
  }
  if {![llength $shapes]} {
    lappend faults "pin $name has no shape"
  }
  dict set block_pins $name $shapes
  [$inst findITerm $name] connect $net
  incr pin_count
}
puts [format "Trial: top %.3f x %.3f um, block at (%.3f, %.3f), %d signal pins" \
  [expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}] $trial_margin $trial_margin $pin_count]

# ACCESS
# A pin is reached when the router's pin access search finds an access point
# on it, and no obstruction of the pin's layer overlaps or touches the pin or
# lies within the layer's minimum spacing of it along its access direction,
# into the block. The second test stands for a top's router that takes an
# obstruction over a pin for another net's metal.
set access [pins_without_access u_eru $out/pin_access.log]
set no_access [dict get $access pins]
puts "Trial: router's pin access: [llength $no_access] block pins and\
  [llength [dict get $access ports]] top pins without an access point"
foreach name $no_access {
  lappend faults "pin $name has no access point"
}
foreach name [dict get $access ports] {
  lappend faults "top pin $name has no access point"
}
set near_obstructions {}
set edge_reach [expr {round(1.0 * $dbu)}]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  if {[$box xMin] < $edge_reach || [$box yMin] < $edge_reach ||
      [$box xMax] > $width - $edge_reach || [$box yMax] > $height - $edge_reach} {
    lappend near_obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set shut_in {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      # the pin grown into the block by the minimum spacing
      if {$x0 == 0} {
        set grown [list $x0 $y0 [expr {$x1 + $spacing}] $y1]
      } elseif {$x1 == $width} {
        set grown [list [expr {$x0 - $spacing}] $y0 $x1 $y1]
      } elseif {$y1 == $height} {
        set grown [list $x0 [expr {$y0 - $spacing}] $x1 $y1]
      } else {
        set grown [list $x0 $y0 $x1 [expr {$y1 + $spacing}]]
      }
      lassign $grown gx0 gy0 gx1 gy1
      foreach obstruction $near_obstructions {
        lassign $obstruction obstruction_layer ox0 oy0 ox1 oy1
        if {$obstruction_layer ne [$layer getName]} continue
        set touches [expr {$ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1}]
        set within [expr {$ox0 < $gx1 && $gx0 < $ox1 && $oy0 < $gy1 && $gy0 < $oy1}]
        if {$touches || $within} {
          lappend shut_in [$term getName]
          break
        }
      }
    }
  }
}
set shut_in [lsort -unique $shut_in]
puts "Trial: abstract: [llength $shut_in] block pins under or within spacing of an obstruction of their layer"
foreach name $shut_in {
  lappend faults "pin $name has no access point: an obstruction of its layer covers it or lies within spacing"
}
foreach name [lrange [lsort -unique [concat $no_access $shut_in]] 0 19] {
  puts "  no access: $name"
}

# ROUTING
# A routing step that stops is a fault; the nets are still checked, and are
# then open.
set_routing_layers -signal $trial_layers
lassign [split $trial_layers -] bottom_layer top_layer
file delete $out/drc.rpt
if {[catch {global_route -verbose} error]} {
  lappend faults "global routing stopped with $error"
} elseif {[catch {route_trial_detail $out/drc.rpt $bottom_layer $top_layer} error]} {
  lappend faults "detailed routing stopped with $error"
} else {
  write_def $out/trial.def

  # VIOLATIONS
  # Every line of the router's report must be understood; each violation is
  # counted by type, and those that name the block are counted apart.
  set channel [open $out/drc.rpt]
  set report [split [string trimright [read $channel] \n] \n]
  close $channel
  set violations [dict create]
  set at_block 0
  set total 0
  foreach line $report {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      dict incr violations $type
      incr total
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      if {[string match "*inst:u_eru*" $sources]} {
        incr at_block
      }
    } elseif {[regexp {^\s+bbox = } $line]} {
    } elseif {[string trim $line] ne ""} {
      flow_fail "unparsed line in $out/drc.rpt: $line"
    }
  }
  dict for {type count} $violations {
    lappend faults "$count violations of type $type"
  }
  puts "Trial: $total violations, $at_block of them naming the block"
}

# DAMAGED NETS
# The check's own test names a routed net in ERU_TRIAL_CUT, with "wire" to
# remove its wire, or "pin" to move its top pin one micron along the die edge,
# away from the wire that reaches it.
if {[info exists ::env(ERU_TRIAL_CUT)] && $::env(ERU_TRIAL_CUT) ne ""} {
  lassign $::env(ERU_TRIAL_CUT) cut cut_net
  set net [$block findNet $cut_net]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    flow_fail "no routed net $cut_net to damage"
  }
  switch $cut {
    wire {
      odb::dbWire_destroy [$net getWire]
    }
    pin {
      set bterm [$block findBTerm $cut_net]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set step [expr {$dbu * ([$box xMin] == 0 || [$box xMax] == $die_x ? 1 : 0)}]
      set moved [list [expr {[$box xMin] + $dbu - $step}] [expr {[$box yMin] + $step}] \
        [expr {[$box xMax] + $dbu - $step}] [expr {[$box yMax] + $step}]]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$moved
      $bpin setPlacementStatus FIRM
      set shapes [lreplace [dict get $block_pins $cut_net] 1 1 [list [$layer getName] {*}$moved]]
      dict set block_pins $cut_net $shapes
    }
    default {
      flow_fail "ERU_TRIAL_CUT: unknown damage $cut"
    }
  }
  puts "Trial: damaged net $cut_net ($cut)"
}

# OPEN NETS
# A net is routed when its wires, the block pin and the top pin form one
# piece: shapes on one layer join where they overlap or touch, and the boxes
# of a via join each other.
proc touch {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  expr {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc find {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}
set routed 0
set open {}
foreach net [$block getNets] {
  set name [$net getName]
  set pieces [dict get $block_pins $name]
  set groups {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[catch {wire_shapes $wire} shapes]} {
      flow_fail "net $name has $shapes"
    }
    foreach entry $shapes {
      if {[lindex $entry 0] eq "via"} {
        set group {}
        foreach box [lrange $entry 1 end] {
          lappend group [llength $pieces]
          lappend pieces $box
        }
        lappend groups $group
      } else {
        lappend pieces [lindex $entry 1]
      }
    }
  }
  set count [llength $pieces]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  foreach group $groups {
    foreach j [lrange $group 1 end] {
      lset parent [find $parent $j] [find $parent [lindex $group 0]]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touch [lindex $pieces $i] [lindex $pieces $j]]} {
        lset parent [find $parent $j] [find $parent $i]
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend roots [find $parent $i]
  }
  set roots [lsort -unique $roots]
  if {$wire ne "NULL" && [llength $roots] == 1} {
    incr routed
  } else {
    lappend open $name
  }
}
puts "Trial: $routed of [llength [$block getNets]] nets routed, [llength $open] open"
foreach name [lrange $open 0 19] {
  puts "  open: $name"
}
foreach name $open {
  lappend faults "net $name is open"
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  flow_fail "routing trial of $abstract: [llength $faults] faults"
}
puts "Trial: every block pin reached, every net routed, no violation"
