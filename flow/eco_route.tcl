source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# INPUTS
# The patched DEF carries the ECO's connections, with the changed nets left
# unrouted. Only those nets are routed, against every other wire of the layout
# held exactly where it is, and their wiring is spliced into a copy of the
# patched DEF. With ECO_ROUTE_BASE set, the result is also compared with the
# base layout that the ECO started from.
set patched_def $::env(ECO_ROUTE_DEF)
set net_list $::env(ECO_ROUTE_NETS)
set out_def $::env(ECO_ROUTE_OUT)
set base_def [expr {[info exists ::env(ECO_ROUTE_BASE)] ? $::env(ECO_ROUTE_BASE) : ""}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set report_dir [file dirname $out_def]/reports
set routed_def [file rootname $out_def]_routed.def
file mkdir $report_dir
set started [clock milliseconds]
proc seconds {} {
  format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# DESIGN
# The scratch session starts from the DEF, never from a database, and nothing
# of it is kept but the changed nets' wiring.
foreach lef $lef_files {
  read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# CHANGED NETS
set channel [open $net_list r]
set names {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 1} {
    flow_fail "$net_list: one net name a line, not '$line'"
  }
  lappend names $line
}
close $channel
if {![llength $names]} {
  flow_fail "$net_list names no net"
}
set changed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    flow_fail "changed net $name is not in $patched_def"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    flow_fail "changed net $name is a [$net getSigType] net, which this stage does not route"
  }
  if {[$net getWire] ne "NULL"} {
    puts "ECO route: $name still has wiring in the patched DEF, which is routed anew"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $net 1
}

# HELD NETS
# Every other net becomes special, with each of its segments, patches and vias
# as a special wire of exactly the same shape. The router neither routes nor
# moves special wiring, whereas regular wiring, even FIXED or dont_touch, is
# pushed aside to make way.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed $net] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      flow_fail "net [$net getName] has no wiring and is not in the changed list"
    }
    $net setSpecial
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "ECO route: [dict size $changed] nets to route, $held_nets nets held with $held_shapes shapes ([seconds] s)"

# GLOBAL ROUTE
# Each layer that a changed net uses is a new mask, so the changed nets keep
# to M2 and M3 (clocks too) unless ECO_ROUTE_LAYERS gives another range. The
# base's layer adjustments are left out: the held wires already fill the
# tracks that they kept in reserve.
set layers [expr {[info exists ::env(ECO_ROUTE_LAYERS)] ? $::env(ECO_ROUTE_LAYERS) : "$min_routing_layer-M3"}]
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set congestion $report_dir/eco_route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion] && [file size $congestion]} {
  flow_fail "global routing of the changed nets leaves overflow, see $congestion"
}
puts "ECO route: global route done ([seconds] s)"

# DETAILED ROUTE
set drc_report $report_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "ECO route: detailed route done with $violations violations ([seconds] s)"
if {$violations} {
  flow_fail "the router leaves $violations violations, see $drc_report"
}

# Boxes of a via shape, from the technology's via or the DEF's own.
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  $via getBoxes
}

# CONNECTIVITY
# Each changed net must join all of its pins by metal and vias alone: shapes
# on one layer that touch or overlap are joined, and so are the layers of each
# via.
proc find_root {name} {
  upvar parent parent
  while {[dict get $parent $name] ne $name} {
    set name [dict get $parent $name]
  }
  return $name
}

# Pin shapes of a net on routing layers, one list for each pin.
proc pin_boxes {net} {
  set pins {}
  foreach term [$net getITerms] {
    set transform [[$term getInst] getTransform]
    set boxes {}
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend pins $boxes
  }
  foreach term [$net getBTerms] {
    set boxes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $boxes
  }
  return $pins
}

proc net_pieces {net} {
  set nodes {}
  set boxes {}
  set count 0
  foreach pin [pin_boxes $net] {
    foreach box $pin {
      lappend boxes [list pin$count {*}$box]
    }
    lappend nodes pin$count
    incr count
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set index 0
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $shape] {
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          lappend boxes [list shape$index [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend boxes [list shape$index [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      lappend nodes shape$index
      incr index
    }
  }
  set parent [dict create]
  foreach node $nodes {
    dict set parent $node $node
  }
  set total [llength $boxes]
  for {set i 0} {$i < $total} {incr i} {
    lassign [lindex $boxes $i] a layer ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      lassign [lindex $boxes $j] b other bx0 by0 bx1 by1
      if {$layer ne $other || $ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} continue
      set ra [find_root $a]
      set rb [find_root $b]
      if {$ra ne $rb} {
        dict set parent $ra $rb
      }
    }
  }
  set roots [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set roots [find_root pin$i] 1
  }
  return [list $count [dict size $roots]]
}

set opens {}
dict for {net flag} $changed {
  lassign [net_pieces $net] pins pieces
  if {$pins > 1 && $pieces != 1} {
    lappend opens "[$net getName] ($pins pins in $pieces pieces)"
  }
}
if {[llength $opens]} {
  flow_fail "changed nets left open: [join $opens {, }]"
}

# MASKS
# The layers that each changed net's wiring uses, vias' cut layers included,
# are the masks that the ECO changes. A via's metal that lies wholly inside a
# pin of the net leaves that layer's mask as it was, so it is listed apart.
proc inside_pin {layer x0 y0 x1 y1 pins} {
  foreach pin $pins {
    foreach box $pin {
      lassign $box other u0 v0 u1 v1
      if {$other eq $layer && $u0 <= $x0 && $v0 <= $y0 && $x1 <= $u1 && $y1 <= $v1} {
        return 1
      }
    }
  }
  return 0
}

proc layer_order {names} {
  lmap layer [[ord::get_db_tech] getLayers] { expr {[dict exists $names [$layer getName]] ? [$layer getName] : [continue]} }
}

set report $report_dir/eco_route_layers.rpt
set channel [open $report w]
set all_layers [dict create]
set all_in_pins [dict create]
puts $channel [format "%-24s %5s %10s  %-36s %s" net pins length_um layers "inside pins only"]
dict for {net flag} $changed {
  set layers [dict create]
  set in_pins [dict create]
  set pins [pin_boxes $net]
  set wire [$net getWire]
  set length 0.0
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $shape] {
          set layer [[$box getTechLayer] getName]
          if {[inside_pin $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $pins]} {
            dict set in_pins $layer 1
          } else {
            dict set layers $layer 1
          }
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    dict unset in_pins $layer
    dict incr all_layers $layer
  }
  foreach layer [dict keys $in_pins] {
    dict set all_in_pins $layer 1
  }
  puts $channel [format "%-24s %5d %10.2f  %-36s %s" [$net getName] [llength $pins] $length \
    [join [layer_order $layers]] [join [layer_order $in_pins]]]
}
foreach layer [dict keys $all_layers] {
  dict unset all_in_pins $layer
}
set changed_masks [layer_order $all_layers]
puts $channel ""
puts $channel "Masks changed by the new wiring: [join $changed_masks]"
puts $channel "Nets on each: [join [lmap layer $changed_masks { format %s=%d $layer [dict get $all_layers $layer] }]]"
puts $channel "Touched only inside pins: [join [layer_order $all_in_pins]]"
close $channel
puts "ECO route: masks changed by the new wiring: [join $changed_masks]"

# Layers of every via, for the splice to name those of the wiring that the
# ECO removed.
set via_table $report_dir/eco_route_vias.txt
set channel [open $via_table w]
foreach via [concat [$tech getVias] [$block getVias]] {
  puts $channel "[$via getName] [join [layer_order [dict create {*}[concat {*}[lmap box [$via getBoxes] { list [[$box getTechLayer] getName] 1 }]]]]]"
}
close $channel

# SPLICE
# Only the changed nets of the scratch DEF are taken; the splice then proves
# every other line of the result equal to the patched DEF (and to the base).
write_def $routed_def
set command [list $python scripts/def_splice.py $patched_def $routed_def $net_list $out_def \
  --vias $via_table --report $report_dir/eco_route_splice.rpt]
if {$base_def ne ""} {
  lappend command --base $base_def
}
if {[catch {exec {*}$command 2>@1} output]} {
  puts $output
  flow_fail "the splice into $out_def failed"
}
puts $output
puts "ECO route: $out_def written ([seconds] s)"
