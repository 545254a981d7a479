set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Repair may have moved a scan input behind an inverter pair, so links are
# followed through inverters as well as buffers.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs and scan output ports behind a net, through buffers, as {kind term} pairs.
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list pin $term]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$term getName]]} {
      lappend found [list port $term]
    }
  }
  return $found
}

# The input nearest the flop on the path from a flop to a port that serves
# only that port and sees the flop's output with its own polarity. Cells
# between it and the flop that serve only the port are noted as link cells.
# Repair may have hung the port behind an inverter that also drives logic,
# which must stay where it is.
proc port_feed {port} {
  global link_buffers
  set feed $port
  set term $port
  set inverted 0
  set above {}
  while {1} {
    set net [$term getNet]
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads != 1 || $driver eq "" || ![is_buffer $driver]} break
    set term [$driver findITerm A]
    lappend above $driver
    if {[string match *INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set feed $term
      set above {}
    }
  }
  foreach cell $above {
    dict set link_buffers $cell 1
  }
  return $feed
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# The clock buffer or gate that drives a flop's clock pin.
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getInst]
      }
    }
  }
  flow_fail "scan flop [$flop getName] has no clock driver"
}

proc leaf_parent {leaf} {
  set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
  set net [[$leaf findITerm $input] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc link_length {flops} {
  set total 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# Links whose flops hang on one leaf, and on leaves of one parent.
proc leaf_links {flops} {
  set same 0
  set sibling 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set leaf_from [clock_leaf $from]
    set leaf_to [clock_leaf $to]
    if {$leaf_from eq $leaf_to} {
      incr same
    } elseif {[leaf_parent $leaf_from] eq [leaf_parent $leaf_to]} {
      incr sibling
    }
  }
  list $same $sibling
}

# CHAINS AS STITCHED
set chain_flops [dict create]
set chain_heads [dict create]
set link_buffers [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    flow_fail "scan chain $chain has no ports"
  }
  set flops {}
  set loads [scan_loads [$scan_in getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      flow_fail "scan chain $chain has [llength $loads] scan loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind term
    if {$kind eq "port"} {
      if {$term ne $scan_out} {
        flow_fail "scan chain $chain ends on [$term getName]"
      }
      break
    }
    set flop [$term getInst]
    if {![llength $flops]} {
      dict set chain_heads $chain [$term getNet]
    }
    lappend flops $flop
    if {[llength $flops] > $max_chain_length} {
      flow_fail "scan chain $chain is longer than $max_chain_length flops"
    }
    set loads [scan_loads [scan_output_net $flop]]
  }
  dict set chain_flops $chain $flops

  # Buffers between a flop and the next scan input, which may lose their loads
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    while {1} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} break
      dict set link_buffers $driver 1
      set net [[$driver findITerm A] getNet]
    }
  }
}

# SYNCHRONIZER STAGES
# A stage and the one it feeds stay next to each other, in that order, as the
# placement stage stitched them.
set by_register [dict create]
dict for {chain flops} $chain_flops {
  foreach flop $flops {
    dict set by_register [regsub {\$.*$} [string map {\\ {}} [$flop getName]] {}] $flop
  }
}
set next_stage [dict create]
set later_stage [dict create]
foreach {first second} $sync_stage_pairs {
  dict for {register flop} $by_register {
    if {![regexp [format {^(.*)\.%s(\[\d+\])?$} $first] $register -> prefix bit]} continue
    if {![dict exists $by_register "$prefix.$second$bit"]} {
      flow_fail "synchronizer stage $register has no $prefix.$second$bit on a chain"
    }
    dict set next_stage $flop [dict get $by_register "$prefix.$second$bit"]
    dict set later_stage [dict get $by_register "$prefix.$second$bit"] 1
  }
}

# ORDER BY LEAF
# Each chain keeps its path by location, but where a flop on the same leaf as
# the last one lies within reach, the nearest such flop comes next. The chain
# then stays on one leaf as long as it can without long detours. Flops near
# the SRAMs keep their order, because the routing at the SRAM pins has no
# tracks to spare.
proc near_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set clearance [expr {round($scan_macro_clearance * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc leaf_order {units reach} {
  set count [llength $units]
  set leaves [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set leaf [clock_leaf [lindex $units $index 2 0]]
    lappend unit_leaf $leaf
    dict lappend leaves $leaf $index
  }
  set used [lrepeat $count 0]
  set order {}
  set next 0
  set current -1
  while {[llength $order] < $count} {
    set pick -1
    if {$current >= 0 && ![near_macro {*}[lrange [lindex $units $current] 0 1]]} {
      lassign [lindex $units $current] x0 y0
      set best $reach
      foreach index [dict get $leaves [lindex $unit_leaf $current]] {
        if {[lindex $used $index]} continue
        lassign [lindex $units $index] x y
        if {[near_macro $x $y]} continue
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance <= $best} {
          set best $distance
          set pick $index
        }
      }
    }
    if {$pick < 0} {
      while {[lindex $used $next]} {
        incr next
      }
      set pick $next
    }
    lset used $pick 1
    lappend order [lindex $units $pick]
    set current $pick
  }
  return $order
}

set same_before 0
set sibling_before 0
set same_after 0
set sibling_after 0
set length_before 0
set length_after 0
set links 0
dict for {chain flops} $chain_flops {
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[dict exists $later_stage $flop]} continue
    set members [list $flop]
    while {[dict exists $next_stage [lindex $members end]]} {
      set follower [dict get $next_stage [lindex $members end]]
      if {[lindex $flops [expr {$index + [llength $members]}]] ne $follower} {
        flow_fail "synchronizer stage [[lindex $members end] getName] is not followed by [$follower getName] on chain $chain"
      }
      lappend members $follower
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $members]
  }
  set order {}
  foreach unit [leaf_order $units [expr {round($scan_leaf_reach * [$block getDbUnitsPerMicron])}]] {
    lappend order {*}[lindex $unit 2]
  }
  if {[lsort $order] ne [lsort $flops]} {
    flow_fail "scan chain $chain lost flops in the new order"
  }
  if {[dict exists $next_stage [lindex $order end]]} {
    flow_fail "scan chain $chain would end on a synchronizer's first stage"
  }

  lassign [leaf_links $flops] same sibling
  incr same_before $same
  incr sibling_before $sibling
  lassign [leaf_links $order] same sibling
  incr same_after $same
  incr sibling_after $sibling
  incr length_before [link_length $flops]
  incr length_after [link_length $order]
  incr links [expr {[llength $flops] - 1}]

  # RESTITCH
  # The output port's own feed moves to the new last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail [port_feed $scan_out]
  set net [dict get $chain_heads $chain]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [scan_output_net $flop]
  }
  $tail disconnect
  $tail connect $net
}

# Link buffers and inverters left without loads go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach buffer [dict keys $link_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || \
        [llength [lmap term [$output getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]])} continue
    dict unset link_buffers $buffer
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}

set dbu [$block getDbUnitsPerMicron]
puts [format "Scan: %d links, %d on one clock leaf and %d on sibling leaves, were %d and %d" \
  $links $same_after $sibling_after $same_before $sibling_before]
puts [format "Scan: link length %.0f um, was %.0f um; %d link buffers and inverters removed" \
  [expr {$length_after / double($dbu)}] [expr {$length_before / double($dbu)}] $removed]
