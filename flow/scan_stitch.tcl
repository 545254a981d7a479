set block [ord::get_db_block]

proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# The clock port behind a register's clock pin, through clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS AND DOMAINS
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_root $inst]
  }
}
dict for {inst clock} $domain {
  if {$clock ni {clk_core clk_ahb}} {
    flow_fail "scan flop [$inst getName] has no clock port behind it"
  }
}

# SYNCHRONIZER STAGES
# A synchronizer's stages follow each other on a chain, so each stage but the
# last feeds only the next one and no chain ends on a first stage. They are
# found by name (u_table.u_cmd_sync.sync_meta, then u_table.u_cmd_sync.data_out).
set by_register [dict create]
dict for {inst clock} $domain {
  dict set by_register [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}
set next_stage [dict create]
set later_stage [dict create]
foreach {first second} $sync_stage_pairs {
  dict for {register inst} $by_register {
    if {![regexp [format {^(.*)\.%s(\[\d+\])?$} $first] $register -> prefix bit]} continue
    set follower "$prefix.$second$bit"
    if {![dict exists $by_register $follower]} {
      flow_fail "synchronizer stage $register has no $follower"
    }
    dict set next_stage $inst [dict get $by_register $follower]
    dict set later_stage [dict get $by_register $follower] 1
  }
}
puts "Scan: [dict size $next_stage] synchronizer stages kept ahead of their next stage"

# UNITS
# A unit is a lone flop or a whole synchronizer, placed at its first stage.
set units(clk_core) {}
set units(clk_ahb) {}
dict for {inst clock} $domain {
  if {[dict exists $later_stage $inst]} continue
  set members [list $inst]
  while {[dict exists $next_stage [lindex $members end]]} {
    lappend members [dict get $next_stage [lindex $members end]]
  }
  lassign [[lindex $members 0] getLocation] x y
  lappend units($clock) [list $x $y $members]
}

# CHAINS
# Chain 39 takes the clk_ahb flops, chains 0 to 38 the clk_core flops in strips
# from west to east. In each strip the chain runs south in its west half and
# north again in its east half, so both ends lie near the scan pins on the
# north edge.
proc order_strip {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 1 [lrange $strip $half end]]
  return [concat $south $north]
}

set chains [dict create]
dict set chains $ahb_chain [order_strip $units(clk_ahb)]
set core_units [lsort -integer -index 0 $units(clk_core)]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {double([llength $core_units]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  dict set chains $chain [order_strip [lrange $core_units $first $last]]
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set lengths {}
dict for {chain strip} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0
  foreach unit $strip {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      incr length
    }
  }
  if {$length > $max_chain_length} {
    flow_fail "scan chain $chain holds $length flops"
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set ties [lmap term [$tie_net getITerms] { $term getInst }]
    if {[llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $ties 0]
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths $length
}
puts "Scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
