source flow/settings.tcl
source flow/checks.tcl
source flow/views.tcl
source tools/layout.tcl
set_thread_count $threads
set layout $::env(ERU_LAYOUT)
set views $::env(ERU_VIEWS)
set revision $::env(ERU_REVISION)
set cell $::env(ERU_CELL)

# DESIGN
read_db $layout/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keep_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keep_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]

# KEEP-OUT
# The keep-out's routing obstructions kept the block's own router out of the
# corner. They are taken out of the abstract, so that the top sees M1 to M4
# free there for the process monitor.
set removed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $keepout_layers && [$box xMin] == $keep_x0 && [$box yMin] == $keep_y0 &&
      [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend removed $layer
    odb::dbObstruction_destroy $obstruction
  }
}
if {[lsort $removed] ne [lsort $keepout_layers]} {
  flow_fail "keep-out obstructions found on [lsort $removed], expected on $keepout_layers"
}

# PIN WINDOWS
# The writer grows each layer's shapes and merges them into obstructions, the
# wires of the pins' own nets among them, so that nearly every signal pin lies
# under an obstruction of its own layer, which a top's router takes for another
# net's metal. Each signal pin gets a window on its layer: the pin grown by
# pin_clearance on every side, which on M4 and M5 is the spacing that the
# technology LEF's spacing table asks between a minimum-width wire and a wide
# shape (0.072 um; the merged obstructions are wide), and also covers their
# end-of-line spacing and keep-out. The obstructions of the pin's layer are cut
# back out of the window. Only the pin's own net may have metal there: metal of
# another net, the grid or a cell in a window stops the stage, since the
# abstract would then hide it.
set pin_clearance 0.072
set clearance [expr {round($pin_clearance * $dbu)}]
set windows [dict create]
set pin_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set pin_nets [[$bterm getNet] getName] [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend windows [[$box getTechLayer] getName] [list [$bterm getName] \
        [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set window_count [llength [concat {*}[dict values $windows]]]

# Windows of the given layer that a box overlaps; each is {pin x0 y0 x1 y1}.
proc windows_hit {layer x0 y0 x1 y1} {
  if {![dict exists $::windows $layer]} { return {} }
  set hits {}
  foreach window [dict get $::windows $layer] {
    lassign $window pin wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      lappend hits $window
    }
  }
  return $hits
}

# Only shapes within this reach of the die's edge can meet a window.
set reach [expr {2 * $clearance + round(1.0 * $dbu)}]
proc near_edge {x0 y0 x1 y1} {
  expr {$x0 < $::reach || $y0 < $::reach || $x1 > [$::die xMax] - $::reach || $y1 > [$::die yMax] - $::reach}
}
set own_shapes 0
set foreign {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[catch {wire_shapes $wire} shapes]} {
      flow_fail "net [$net getName] has $shapes"
    }
    foreach entry $shapes {
      foreach box [lrange $entry 1 end] {
        if {![near_edge {*}[lrange $box 1 end]]} continue
        foreach window [windows_hit {*}$box] {
          if {[dict exists $pin_nets [$net getName]] && [dict get $pin_nets [$net getName]] eq [lindex $window 0]} {
            incr own_shapes
          } else {
            lappend foreign "net [$net getName] in the window of pin [lindex $window 0]"
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      foreach window [windows_hit [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend foreign "supply net [$net getName] in the window of pin [lindex $window 0]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![near_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  foreach layer [dict keys $windows] {
    foreach window [windows_hit $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend foreign "cell [$inst getName] in the window of pin [lindex $window 0]"
    }
  }
}
if {[llength $foreign]} {
  foreach line [lrange $foreign 0 19] { puts $line }
  flow_fail "[llength $foreign] shapes of other nets or cells lie in pin windows"
}
puts "Pin windows: $window_count, clear of other nets' metal; $own_shapes shapes of the pins' own nets in them"

# Splits box a (x0 y0 x1 y1) into the pieces that lie outside box b.
proc box_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$ax0 >= $bx1 || $ax1 <= $bx0 || $ay0 >= $by1 || $ay1 <= $by0} {
    return [list $a]
  }
  set pieces {}
  if {$ay0 < $by0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$ay1 > $by1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$ax0 < $bx0} { lappend pieces [list $ax0 $y0 $bx0 $y1] }
  if {$ax1 > $bx1} { lappend pieces [list $bx1 $y0 $ax1 $y1] }
  return $pieces
}

# Reads a LEF length in microns as database units, which it must be exactly.
proc lef_units {value} {
  set units [expr {$value * $::dbu}]
  if {abs($units - round($units)) > 1e-6} {
    flow_fail "obstruction coordinate $value is off the database grid"
  }
  return [expr {round($units)}]
}
proc lef_microns {value} {
  set text [format %.4f [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text {}]
}

# Cuts the windows out of the written obstructions of their layers. Every
# line of the OBS section must be a LAYER or a RECT line.
proc cut_windows {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set output {}
  set in_obs 0
  set layer ""
  set cut 0
  set pieces_written 0
  foreach line $lines {
    if {!$in_obs} {
      lappend output $line
      if {$line eq "  OBS"} { set in_obs 1 }
      continue
    }
    if {$line eq "  END"} {
      set in_obs 0
      lappend output $line
    } elseif {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      lappend output $line
    } elseif {[regexp {^     RECT  (\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] { lef_units $value }]
      set hits [windows_hit $layer {*}$box]
      if {![llength $hits]} {
        lappend output $line
        continue
      }
      incr cut
      set pieces [list $box]
      foreach window $hits {
        set pieces [concat {*}[lmap piece $pieces { box_minus $piece [lrange $window 1 end] }]]
      }
      foreach piece $pieces {
        lappend output "     RECT  [join [lmap value $piece { lef_microns $value }] { }] ;"
        incr pieces_written
      }
    } else {
      flow_fail "unexpected line in the obstructions of $path: $line"
    }
  }
  if {$in_obs} {
    flow_fail "$path ends inside its obstructions"
  }
  set channel [open $path w]
  puts $channel [join $output \n]
  close $channel
  puts "Pin windows: $cut obstruction rectangles cut, $pieces_written pieces kept"
}

# ABSTRACT
# The writer's own header gives way to one that names the make target, a
# second line marks the keep-out and a third the pin windows for the reader.
write_abstract_lef $views/$revision.lef
cut_windows $views/$revision.lef
set keepout_um [lmap value [list $keep_x0 $keep_y0 [$die xMax] [$die yMax]] {
  format %.3f [expr {$value / double($dbu)}]
}]
rewrite_view $views/$revision.lef [list \
  "# generated by make handoff-$revision from $layout/6_final.odb, do not edit" \
  "# process monitor keep-out $keepout_um um: no pins and no [join $keepout_layers {, }] obstructions" \
  "# pin windows: no obstruction of a signal pin's layer within $pin_clearance um of the pin"]

# NETLIST
# Fill, tap and other cells without a signal pin are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$revision.v

# CELL NAME
name_view $views/$revision.lef $cell [list {^MACRO eru$} "MACRO $cell" \
  {^  FOREIGN eru } "  FOREIGN $cell " {^END eru$} "END $cell"]
name_view $views/$revision.v $cell [list {^module eru } "module $cell "]
