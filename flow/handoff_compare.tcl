source flow/settings.tcl
source flow/checks.tcl
source flow/views.tcl
set_thread_count $threads
set layout $::env(ERU_LAYOUT)
set views $::env(ERU_VIEWS)
set revision $::env(ERU_REVISION)
set corner $::env(ERU_CORNER)
set side $::env(ERU_SIDE)
set cell $::env(ERU_CELL)
set compare $views/compare

# DESIGN
# One corner a session. The flat side is the routed layout with the corner's
# SPEF; the model side is a top whose one instance is the block's timing model.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_db $layout/6_final.odb
  read_spef [layout_spef $views $revision $cell $corner]
} elseif {$side eq "model"} {
  # ERU_MODEL names another model, for the check's bad case.
  if {[info exists ::env(ERU_MODEL)] && $::env(ERU_MODEL) ne ""} {
    read_liberty $::env(ERU_MODEL)
  } else {
    read_liberty $views/${revision}_$corner.lib
  }
  read_verilog $compare/top.v
  link_design ${cell}_top
} else {
  flow_fail "ERU_SIDE is $side, not flat or model"
}

# CONSTRAINTS
# Port constraints only, the same file on both sides.
set ::clock_tree_built 1
read_sdc_strict $compare/ports.sdc

# SLACK AT EACH PORT
# The worst setup and hold slack of the paths that start at an input or end at
# an output; "none" where no path does.
proc worst {args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.2f $slack]
}

set tsv $compare/${side}_$corner.tsv
if {[info exists ::env(ERU_TSV)] && $::env(ERU_TSV) ne ""} {
  set tsv $::env(ERU_TSV)
}
set channel [open $tsv w]
puts $channel "port\tsetup_ps\thold_ps"
set clocks [lmap clock [all_clocks] { get_property [get_property $clock sources] full_name }]
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clocks} continue
  set object [get_ports $port]
  set direction [get_property $object direction]
  # Supply ports carry no timing.
  if {$direction ni {input output}} continue
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $channel "$port\t[worst $where $object -path_delay max]\t[worst $where $object -path_delay min]"
}
close $channel
puts "wrote $tsv"
