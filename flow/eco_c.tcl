source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# REVISION
# The recipe names the base's nets and pins as synthesis wrote them. ECO_BASE
# lets the stage run on another revision's routed database, and ECO_RECIPE
# on another recipe.
set revision [expr {[info exists ::env(ECO_REVISION)] ? $::env(ECO_REVISION) : "eco_c"}]
set recipe [expr {[info exists ::env(ECO_RECIPE)] ? $::env(ECO_RECIPE) : "eco/$revision/spares.tsv"}]
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build_dir/6_final.odb"}]
set eco_dir build/$revision/flow
set report_dir $eco_dir/reports
file mkdir $report_dir
set spare_prefix spare_

# RECIPE
set kinds {
  inv {A} Y
  nand2 {A B} Y
  nor2 {A B} Y
  aoi22 {A1 A2 B1 B2} Y
  oai22 {A1 A2 B1 B2} Y
  xor2 {A B} Y
  ao22 {A1 A2 B1 B2} Y
  flop {D} QN
}
set kind_inputs [dict create]
set kind_output [dict create]
foreach {kind inputs output} $kinds {
  dict set kind_inputs $kind $inputs
  dict set kind_output $kind $output
}

set channel [open $recipe r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "name\tkind\tinputs\tfrom\tloads"} {
  flow_fail "$recipe: the first line must name the columns name, kind, inputs, from and loads"
}
set rows {}
set row_names [dict create]
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    flow_fail "$recipe:$number: five fields separated by tabs expected"
  }
  lassign $fields name kind inputs from loads
  if {![dict exists $kind_inputs $kind]} {
    flow_fail "$recipe:$number: unknown kind $kind"
  }
  if {[dict exists $row_names $name]} {
    flow_fail "$recipe:$number: $name is named twice"
  }
  set pins [dict create]
  foreach item $inputs {
    if {![regexp {^(\w+)=(\S+)$} $item -> pin source]} {
      flow_fail "$recipe:$number: input $item is not PIN=SOURCE"
    }
    dict set pins $pin $source
  }
  set wanted [dict get $kind_inputs $kind]
  set given [lsort [lmap pin [dict keys $pins] { expr {$kind eq "flop" && $pin eq "CLK" ? [continue] : $pin} }]]
  if {$given ne [lsort $wanted]} {
    flow_fail "$recipe:$number: $kind takes $wanted"
  }
  set loads [expr {$loads eq "-" ? {} : $loads}]
  if {([llength $loads] > 0) != ($from ne "-")} {
    flow_fail "$recipe:$number: loads and the net that they leave go together"
  }
  dict set row_names $name $kind
  lappend rows [list $name $kind $pins $from $loads]
}
if {![llength $rows]} {
  flow_fail "$recipe holds no gate"
}

# DESIGN
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell as it stands, to prove at the end that none was added, removed,
# moved or resized.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}

# NAMES
# A name is looked up as written and with its brackets escaped, as the
# database keeps it.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    flow_fail "$::recipe: no instance $name in $::base_db"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    flow_fail "$::recipe: no net $name in $::base_db"
  }
  return $net
}

proc find_term {reference} {
  if {![regexp {^(.+)/(\w+)$} $reference -> name pin]} {
    flow_fail "$::recipe: $reference is not INSTANCE/PIN"
  }
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    flow_fail "$::recipe: $name has no pin $pin"
  }
  return $term
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc net_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stem {inst} {
  regsub {x.*$} [[$inst getMaster] getName] {}
}

# SPARES
# A spare is free while its inputs sit on tie nets and its output drives
# nothing. A spare flop is free while its data input is tied.
set spare_kinds {INV inv NAND2 nand2 NOR2 nor2 AOI22 aoi22 OAI22 oai22 XOR2 xor2 AO22 ao22 SDFH flop}
set tie_nets [dict create]
set group_ties [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  set stem [stem $inst]
  if {$stem in {TIEHI TIELO}} {
    set net [[$inst findITerm [expr {$stem eq "TIEHI" ? "H" : "L"}]] getNet]
    if {$net ne "NULL"} {
      dict set tie_nets $net 1
      dict set group_ties [regsub {_tie(hi|lo)$} $name {}] [string tolower $stem] $net
    }
  } elseif {[dict exists $spare_kinds $stem]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  flow_fail "$base_db holds no spare cells ($spare_prefix*)"
}

proc is_free {inst} {
  set kind [dict get $::spare_kinds [stem $inst]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && ($kind ne "flop" || $pin eq "D")} {
      if {$net eq "NULL" || ![dict exists $::tie_nets $net]} {
        return 0
      }
    } elseif {[$term isOutputSignal] && $kind ne "flop" && $net ne "NULL" && [llength [net_loads $net]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst $spares {
  if {[is_free $inst]} {
    dict lappend free [dict get $spare_kinds [stem $inst]] $inst
  }
}
set needed [dict create]
foreach row $rows {
  dict incr needed [lindex $row 1]
}
dict for {kind count} $needed {
  set have [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  if {$have < $count} {
    flow_fail "the recipe takes $count free $kind spares and $base_db has $have"
  }
}

# SOURCES
# A source is another row's output, the net at INSTANCE/PIN, or a net by name.
proc source_net {reference} {
  if {[dict exists $::row_nets $reference]} {
    return [dict get $::row_nets $reference]
  }
  if {[string first / $reference] >= 0} {
    set net [[find_term $reference] getNet]
    if {$net eq "NULL"} {
      flow_fail "$::recipe: $reference is not connected"
    }
    return $net
  }
  find_net $reference
}

# PLACES
# Each gate is wanted among the base cells that it joins: its loads, and for
# each base input the pin of that net nearest to the gate, since a branch can
# leave the net anywhere. A gate between spares alone takes the mean of its
# neighbours. The places settle over a few rounds.
set anchors [dict create]
set net_points [dict create]
set neighbours [dict create]
foreach row $rows {
  lassign $row name kind pins from loads
  set points {}
  set nets {}
  dict for {pin source} $pins {
    if {[dict exists $row_names $source]} {
      dict lappend neighbours $name $source
      dict lappend neighbours $source $name
    } elseif {[string first / $source] >= 0} {
      lappend points [centre [[find_term $source] getInst]]
    } else {
      lappend nets [lmap term [[find_net $source] getITerms] { centre [$term getInst] }]
    }
  }
  foreach load $loads {
    lappend points [centre [[find_term $load] getInst]]
  }
  dict set anchors $name $points
  dict set net_points $name $nets
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc nearest {points point} {
  lassign $point x y
  set best {}
  foreach candidate $points {
    lassign $candidate u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  lindex $best 0
}

set position [dict create]
for {set round 0} {$round < 10} {incr round} {
  foreach row $rows {
    set name [lindex $row 0]
    set points [dict get $anchors $name]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {[dict exists $position $other]} {
          lappend points [dict get $position $other]
        }
      }
    }
    foreach net [dict get $net_points $name] {
      if {[dict exists $position $name]} {
        lappend points [nearest $net [dict get $position $name]]
      } else {
        lappend points [mean $net]
      }
    }
    if {[llength $points]} {
      dict set position $name [mean $points]
    }
  }
}

# CHOICE
# Rows take the nearest free spare of their kind in the recipe's order. Two
# rows of a kind then trade spares, and a row takes a nearer free one, while
# that shortens the sum of the distances.
proc distance {name inst} {
  lassign [dict get $::position $name] x y
  lassign [centre $inst] u v
  expr {abs($u - $x) + abs($v - $y)}
}

set chosen [dict create]
foreach row $rows {
  lassign $row name kind
  if {![dict exists $position $name]} {
    flow_fail "$recipe: $name is connected to no base cell"
  }
  set best {}
  foreach inst [dict get $free $kind] {
    set away [distance $name $inst]
    if {$best eq "" || $away < [lindex $best 1]} {
      set best [list $inst $away]
    }
  }
  set inst [lindex $best 0]
  dict set free $kind [lsearch -all -inline -exact -not [dict get $free $kind] $inst]
  dict set chosen $name $inst
}

set improved 1
while {$improved} {
  set improved 0
  foreach row $rows {
    lassign $row name kind
    set inst [dict get $chosen $name]
    foreach other $rows {
      lassign $other other_name other_kind
      if {$other_kind ne $kind || $other_name eq $name} continue
      set other_inst [dict get $chosen $other_name]
      if {[distance $name $other_inst] + [distance $other_name $inst]
          < [distance $name $inst] + [distance $other_name $other_inst]} {
        dict set chosen $name $other_inst
        dict set chosen $other_name $inst
        set inst $other_inst
        set improved 1
      }
    }
    foreach spare [dict get $free $kind] {
      if {[distance $name $spare] < [distance $name $inst]} {
        dict set free $kind [concat [lsearch -all -inline -exact -not [dict get $free $kind] $spare] $inst]
        dict set chosen $name $spare
        set inst $spare
        set improved 1
      }
    }
  }
}
dict for {name inst} $chosen {
  dict set chosen $name [list $inst [distance $name $inst]]
}

# CONNECTIONS
# Spares and their tie nets are dont_touch for repair, so the hold is lifted
# while they are connected and put back after.
set lifted {}
proc lift {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::lifted $object
  }
}

set changed [dict create]
proc reconnect {term net} {
  lift [$term getInst]
  set old [$term getNet]
  if {$old ne "NULL"} {
    lift $old
    dict set ::changed $old 1
    $term disconnect
  }
  lift $net
  $term connect $net
  dict set ::changed $net 1
  return $old
}

# Output nets first, so that rows can name each other in any order. The spare
# flop keeps its scan net, which joins its new loads.
set row_nets [dict create]
foreach row $rows {
  lassign $row name kind
  set inst [lindex [dict get $chosen $name] 0]
  set term [$inst findITerm [dict get $kind_output $kind]]
  set net [$term getNet]
  if {$kind eq "flop"} {
    if {$net eq "NULL"} {
      flow_fail "spare flop [$inst getName] drives no scan net"
    }
  } else {
    if {$net ne "NULL"} {
      lift $net
      $term disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set net [odb::dbNet_create $block ${revision}_$name]
    if {$net eq "NULL"} {
      flow_fail "net ${revision}_$name exists already"
    }
    reconnect $term $net
  }
  dict set row_nets $name $net
}

set old_nets {}
set kept_buffers {}
foreach row $rows {
  lassign $row name kind pins from loads
  set inst [lindex [dict get $chosen $name] 0]
  dict for {pin source} $pins {
    reconnect [$inst findITerm $pin] [source_net $source]
  }

  # A load may sit behind repair buffers of the net that it leaves. Buffers
  # that serve this row's loads alone, such as hold buffers, stay in the path,
  # and the new net joins the first of them.
  if {$from eq "-"} continue
  set from_net [find_net $from]
  set terms [lmap load $loads { find_term $load }]
  set points {}
  foreach term $terms load $loads {
    set point $term
    set net [$term getNet]
    set alone 1
    while {$net ne $from_net} {
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || [stem [$driver getInst]] ni {BUF HB1 HB2 HB3 HB4}} {
        flow_fail "$recipe: $load is not on $from"
      }
      set input [[$driver getInst] findITerm A]
      foreach other [net_loads $net] {
        if {$other ne $point && $other ni $terms} {
          set alone 0
        }
      }
      if {$alone} {
        set point $input
      }
      set net [$input getNet]
    }
    if {$point ni $points} {
      lappend points $point
    }
  }
  foreach point $points {
    lappend old_nets [reconnect $point [dict get $row_nets $name]]
    if {[$point getInst] ni [lmap term $terms { $term getInst }]} {
      lappend kept_buffers "[[$point getInst] getName] ($name)"
    }
  }
}

# FREED GATES
# A gate (or repair buffer) left driving nothing keeps its place, and its
# inputs go to the tie-low of the nearest spare group, back through the nets
# that they leave.
proc nearest_tie_low {inst} {
  lassign [centre $inst] x y
  set best {}
  dict for {group ties} $::group_ties {
    if {![dict exists $ties tielo]} continue
    set net [dict get $ties tielo]
    lassign [centre [[net_driver $net] getInst]] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    flow_fail "no spare group has a tie-low net"
  }
  lindex $best 0
}

set freed {}
set todo $old_nets
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]
      || [string match $spare_prefix* [$inst getName]] || $inst in $freed} continue
  set tie [nearest_tie_low $inst]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      lappend todo [reconnect $term $tie]
    }
  }
  lappend freed $inst
}

# SPARE FLOP
# The flop stays on the ungated leaf that the tree gave it, and the recipe
# holds its value with a mux, unless its row names a clock pin of its own.
foreach row $rows {
  lassign $row name kind pins
  if {$kind ne "flop"} continue
  set inst [lindex [dict get $chosen $name] 0]
  foreach pin {SI SE CLK} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      flow_fail "spare flop [$inst getName] has no net at $pin"
    }
  }

  # Scan path to the next flop, through hold buffers and repair inverters
  set chained 0
  set nets [list [dict get $row_nets $name]]
  while {[llength $nets] && !$chained} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      set chained 1
    }
    foreach term [net_loads $net] {
      set load [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        set chained 1
      } elseif {[stem $load] in {BUF HB1 HB2 HB3 HB4 INV}} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {!$chained} {
    flow_fail "spare flop [$inst getName] is in no scan chain"
  }

  # Clock path from the flop back to its port
  set net [[$inst findITerm CLK] getNet]
  set path [$net getName]
  set gated 0
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      flow_fail "clock net [$net getName] of [$inst getName] has no driver"
    }
    set stem [stem [$driver getInst]]
    if {$stem eq "ICG"} {
      set gated 1
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {$stem in {BUF CKBUF}} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      flow_fail "clock of [$inst getName] passes [[$driver getInst] getName] ($stem)"
    }
  }
  if {$gated && ![dict exists $pins CLK]} {
    flow_fail "spare flop [$inst getName] sits on a gated leaf ($path), which its hold mux does not allow for"
  }
  set flop_clock [list [$inst getName] $path [[lindex [$net getBTerms] 0] getName] \
    [expr {$gated ? "gated" : "ungated"}]]
}

foreach object $lifted {
  $object setDoNotTouch 1
}

# WIRING
# Every changed net loses its wiring, to be routed again with all else held.
set changed_nets [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $changed]]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# CHECKS
set added 0
set removed 0
set moved 0
set resized 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  lassign [cell_state $inst] now_master now_location now_orient now_status
  if {$master ne $now_master} {
    incr resized
  }
  if {$location ne $now_location || $orient ne $now_orient || $status ne $now_status} {
    incr moved
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $seen $name]} {
    incr removed
  }
}
set cell_changes "cells added $added, removed $removed, moved $moved, resized $resized"
if {$added + $removed + $moved + $resized} {
  flow_fail "metal-only change broken: $cell_changes"
}

# RESULTS
set channel [open $eco_dir/eco_nets.txt w]
foreach net $changed_nets {
  puts $channel [$net getName]
}
close $channel

set channel [open $report_dir/eco_spares.rpt w]
puts $channel [format "%-14s %-6s %-28s %-22s %10s %10s %8s" row kind spare cell x_um y_um away_um]
foreach row $rows {
  lassign $row name kind
  lassign [dict get $chosen $name] inst distance
  lassign [centre $inst] x y
  puts $channel [format "%-14s %-6s %-28s %-22s %10.3f %10.3f %8.3f" $name $kind [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
puts $channel ""
foreach row $rows {
  lassign $row name kind pins from loads
  if {[llength $loads]} {
    puts $channel "$name takes [llength $loads] loads from $from"
  }
}
if {[info exists flop_clock]} {
  lassign $flop_clock flop leaf port kind
  puts $channel "$flop clocked from $port through $leaf ($kind)"
}
puts $channel "buffers kept in front of moved loads: [llength $kept_buffers][join [lmap item $kept_buffers { format { %s} $item }] {}]"
puts $channel "freed gates: [llength $freed][join [lmap inst $freed { format { %s} [$inst getName] }] {}]"
puts $channel "changed nets: [llength $changed_nets]"
puts $channel $cell_changes
close $channel
puts "ECO c: [llength $rows] spares connected, [llength $freed] gates freed,\
  [llength $changed_nets] nets to route, $cell_changes"

write_def $eco_dir/6_eco.def
write_verilog $eco_dir/6_eco.v
