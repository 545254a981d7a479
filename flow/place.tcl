source flow/settings.tcl
source flow/checks.tcl
source tools/layout.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/2_floorplan.odb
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

# FIRST GLOBAL PLACEMENT
# Wire length alone, to give the scan chains their order by location.
global_placement -density $place_density

# SPARE CELLS
# Placed into free sites ahead of the scan chains, which take the spare flops.
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl
check_unconstrained 3_place_scan

# TIMING-DRIVEN GLOBAL PLACEMENT
# The spares hold their sites through it, since nothing pulls them back to
# their points, and are legalized with the rest afterwards.
global_placement -timing_driven {*}$place_options -incremental -density $place_density
foreach inst $spare_insts {
  $inst setPlacementStatus PLACED
}

# REPAIR
# scan_en is held by case analysis in the functional mode, and still needs its
# buffer tree to every scan flop and clock gate.
estimate_parasitics -placement
repair_design_all_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_unconstrained 3_place
check_macros
check_supplies 3_place

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/3_place_setup_groups.rpt
report_worst_slack -max -digits 1 > $report_dir/3_place_slack.rpt
report_tns -max -digits 1 >> $report_dir/3_place_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/3_place_slack.rpt
report_design_area > $report_dir/3_place_area.rpt
report_failing_table $report_dir/3_place_failing.tsv

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
