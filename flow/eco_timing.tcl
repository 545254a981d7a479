source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# LAYOUT
# The base's routed layout or the revision's final one, timed in a session of
# its own, since the ECO stage reads the shift constraints over the functional
# ones for its hold repair.
set revision $::env(ECO_REVISION)
set layout $::env(ECO_LAYOUT)
set eco_dir build/$revision/flow
set report_dir $eco_dir/reports
set func_sdc build/$revision/src/constraints/eru_func.sdc
source $eco_dir/cone.tcl
if {$layout eq "base"} {
  read_db $build_dir/6_final.odb
} else {
  read_db $eco_dir/6_final.odb
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $kit/setRC.tcl

set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc endpoint_pin {kind name pin} {
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  if {![dict exists $::registers $name]} {
    flow_fail "endpoint $name is not in the database"
  }
  get_pins [[dict get $::registers $name] getName]/$pin
}

# Paths into each changed endpoint and on from its register, at the slow corner.
proc report_endpoint_paths {file} {
  set channel [open $file w]
  close $channel
  foreach endpoint $::eco_endpoints {
    lassign $endpoint kind name pin
    if {$kind eq "cell" && ![dict exists $::registers $name]} {
      set channel [open $file a]
      puts $channel "$name: not in this layout\n"
      close $channel
      continue
    }
    set to [endpoint_pin $kind $name $pin]
    report_checks -path_delay max -corner slow -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -corner fast -to $to -digits 1 >> $file
    if {$kind eq "cell"} {
      set from [get_pins -of_objects [get_cells [[dict get $::registers $name] getName]] \
        -filter "direction == output"]
      report_checks -path_delay max -corner slow -through $from -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    }
  }
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
}


# TIMING ON EXTRACTED WIRES
# Timing reads the extracted wires back from SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco_dir/$layout.spef
read_spef $eco_dir/$layout.spef
report_endpoint_paths $report_dir/eco_paths_$layout.rpt
set file $report_dir/eco_slack_$layout.rpt
report_worst_slack -max -digits 1 > $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
