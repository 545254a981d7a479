source flow/settings.tcl
source flow/checks.tcl
source tools/layout.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/3_place.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_sdc_strict $func_sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports passes by the
# inputs under case analysis, so scan_en and scan_mode get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a branch of their own, balanced apart
# from the registers, so their clock pins stay off the tree until it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_roots $inst [$pin getNet]
  $pin disconnect
}

# TREES
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  {*}[tree_limits]

# TRUNK
# On a deep tree the builder joins far branches in twos to fours from the root
# down, with the buffers of each joint side by side. Registers on either side
# of such a joint share only the path above it, so their hold checks get little
# reconvergence credit. Where the setting asks for it, the buffers of each such
# joint are merged before the tree is timed.
if {$clock_sibling_reach > 0} {
  source flow/clock_trunk.tcl
}
estimate_parasitics -placement

# ARRIVALS
# Midway between early and late at one corner, as the port budgets count.
proc arrival {pin corner} {
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    flow_fail "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc pin_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {term} {
  get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Register clock pins that launch into the SRAM's inputs.
proc input_registers {sram} {
  set cell [get_cells [$sram getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_cells -of_objects $pin] ne $cell} {
      lappend registers $pin
    }
  }
  return $registers
}

# Nets of a clock's tree from its port down to the clock gates and registers.
proc tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

# SRAM CLOCK PINS ON
# Each SRAM gets a buffer of its own, fed from a tree net near its clock pin
# and placed at that net's nearest pin, so the tree nets carry no long stubs. The net is the one that brings the SRAM closest to the mean
# arrival of its input registers less the lead, at the slow corner, with a
# small charge for distance. The buffers load the nets they hang on, so every
# SRAM is measured again after each round and moved on where it misses.
proc driver_pin {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [sta_pin $term]
    }
  }
  return ""
}

set srams [dict create]
dict for {sram root} $sram_roots {
  set name [$sram getName]
  set clock_pin [$sram findITerm clk]
  lassign [pin_centre $clock_pin] pin_x pin_y
  set taps {}
  foreach net [lrange [tree_nets $root] 1 end] {
    set nearest {}
    foreach term [$net getITerms] {
      lassign [pin_centre $term] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance $x $y]
      }
    }
    if {[lindex $nearest 1] < $sram_tap_reach} {
      lappend taps $nearest
    }
  }
  if {![llength $taps]} {
    flow_fail "no clock tree net within $sram_tap_reach um of $name/clk"
  }
  set taps [lsort -real -index 1 $taps]
  lassign [lindex $taps 0] tap distance x y
  $clock_pin connect $tap
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [sta_pin $clock_pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock]
  if {[catch {$buffer getName} buffer_name]} {
    set buffer_name [get_name $buffer]
  }
  set buffer_input [[$block findInst $buffer_name] findITerm A]
  dict set srams $sram [dict create registers [input_registers $sram] taps $taps input $buffer_input \
    tried {} best {}]
}

proc hang {input tap} {
  lassign $tap net distance x y
  $input disconnect
  $input connect $net
  [$input getInst] setLocation $x $y
}

proc tune_sram_clocks {} {
  global srams sram_clock_lead sram_clock_tolerance sram_tap_charge
  dict for {sram entry} $srams {
    dict set srams $sram tried [list [[dict get $entry input] getNet]]
    dict set srams $sram best {}
  }
  for {set round 0} {$round < 10} {incr round} {
    set moved 0
    estimate_parasitics -placement
    dict for {sram entry} $srams {
      set input [dict get $entry input]
      set target [expr {[mean [lmap pin [dict get $entry registers] { arrival $pin slow }]] - $sram_clock_lead}]
      set reached [arrival [sta_pin [$sram findITerm clk]] slow]
      set delay [expr {$reached - [arrival [sta_pin $input] slow]}]
      set miss [expr {abs($reached - $target)}]
      set current [lsearch -inline -index 0 [dict get $entry taps] [$input getNet]]
      if {[dict get $entry best] eq "" || $miss < [lindex [dict get $entry best] 1]} {
        dict set srams $sram best [list $current $miss]
      }
      if {$miss <= $sram_clock_tolerance} continue
      set ranked {}
      foreach tap [dict get $entry taps] {
        lassign $tap net distance
        if {$net in [dict get $entry tried]} continue
        set guess [expr {[arrival [driver_pin $net] slow] + $delay}]
        lappend ranked [list [expr {abs($guess - $target) + $sram_tap_charge * $distance}] $tap]
      }
      if {![llength $ranked]} continue
      set tap [lindex [lsort -real -index 0 $ranked] 0 1]
      dict set srams $sram tried [linsert [dict get $entry tried] end [lindex $tap 0]]
      hang $input $tap
      incr moved
    }
    if {!$moved} break
  }

  # Those still outside the tolerance go back to their best net.
  dict for {sram entry} $srams {
    set input [dict get $entry input]
    set best [lindex [dict get $entry best] 0]
    if {[$input getNet] ne [lindex $best 0]} {
      hang $input $best
    }
  }
  estimate_parasitics -placement
  dict for {sram entry} $srams {
    set target [expr {[mean [lmap pin [dict get $entry registers] { arrival $pin slow }]] - $sram_clock_lead}]
    puts [format "SRAM clock: %s on %s, %.1f ps for %.1f" [$sram getName] \
      [[[dict get $entry input] getNet] getName] [arrival [sta_pin [$sram findITerm clk]] slow] $target]
  }
}
tune_sram_clocks

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree stood, so neighbours
# often hang on different leaves, and each such link needs hold buffers. They
# are stitched again in the same ports, lengths and domains, so that neighbours
# share a leaf wherever they lie close.
source flow/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the tree, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc_strict $func_sdc
estimate_parasitics -placement

proc sram_input_hold {} {
  set worst {}
  foreach cell [get_cells -filter "is_memory"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}
set sram_hold_before [sram_input_hold]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

repair_design_all_ports
repair_timing -setup -hold -hold_margin $hold_margin

# SCAN ENABLE TREE
# scan_en and scan_mode are held by case analysis in both modes, which hides
# the slew on their buffer trees from repair. They are lifted for one more
# repair and then read back with the constraints.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc_strict $func_sdc

# Repair moves the register arrivals a little, so the SRAM clocks are tuned
# once more and their inputs checked for hold again.
tune_sram_clocks
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# REPORTS
report_clock_latency -scenes slow -digits 1 > $report_dir/4_cts_clock.rpt
report_clock_latency -scenes fast -digits 1 >> $report_dir/4_cts_clock.rpt
report_clock_skew -corner slow -digits 1 >> $report_dir/4_cts_clock.rpt
report_clock_skew -corner fast -digits 1 >> $report_dir/4_cts_clock.rpt
report_cts -out_file $report_dir/4_cts_tree.rpt

# SRAM clock against the input registers, and the hold buffers that repair
# put on the SRAM inputs, counted back along each input through buffers
set channel [open $report_dir/4_cts_sram.rpt w]
puts $channel [format "%-45s %8s %8s %8s %8s %8s %8s %6s" sram slow_reg slow_sram slow_lead \
  fast_reg fast_sram fast_lead holdbuf]
set hold_buffers 0
foreach sram [dict keys $sram_roots] {
  set clock_pin [sta_pin [$sram findITerm clk]]
  set registers [input_registers $sram]
  set line [format "%-45s" [$sram getName]]
  foreach corner {slow fast} {
    set register_mean [mean [lmap pin $registers { arrival $pin $corner }]]
    set sram_arrival [arrival $clock_pin $corner]
    append line [format " %8.1f %8.1f %8.1f" $register_mean $sram_arrival [expr {$register_mean - $sram_arrival}]]
  }
  set added 0
  foreach term [$sram getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    while {1} {
      set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {[string match hold* [$inst getName]] && ![dict exists $cells_before [$inst getName]]} {
        incr added
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  incr hold_buffers $added
  puts $channel "$line [format %6d $added]"
}
puts $channel "Hold buffers added on SRAM inputs: $hold_buffers"
puts $channel [format "Worst hold slack at SRAM inputs: %.1f ps before repair, %.1f ps after" \
  $sram_hold_before [sram_input_hold]]
close $channel

report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold_paths.rpt
report_worst_slack -max -digits 1 > $report_dir/4_cts_slack.rpt
report_tns -max -digits 1 >> $report_dir/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/4_cts_slack.rpt
report_tns -min -digits 1 >> $report_dir/4_cts_slack.rpt
report_design_area > $report_dir/4_cts_area.rpt

# SHIFT MODE HOLD
# Shift mode adds hold checks that the functional mode leaves out, such as
# rst_core_n into the bypassed reset synchronizers. Its constraints replace
# the functional ones for a last hold repair.
read_sdc_strict $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1 > $report_dir/4_cts_shift_slack.rpt
report_tns -min -digits 1 >> $report_dir/4_cts_shift_slack.rpt
global_connect

# CHECKS
check_unconstrained 4_cts
check_macros
check_supplies 4_cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
