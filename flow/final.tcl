source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/5_fix.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $kit/setRC.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_unconstrained 6_final
check_macros
check_supplies 6_final
report_design_area > $report_dir/6_final_area.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_final_hold_paths.rpt
report_worst_slack -max -digits 1 > $report_dir/6_final_slack.rpt
report_tns -max -digits 1 >> $report_dir/6_final_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_final_slack.rpt
report_tns -min -digits 1 >> $report_dir/6_final_slack.rpt
report_clock_latency -scenes slow -digits 1 > $report_dir/6_final_clock.rpt
report_clock_latency -scenes fast -digits 1 >> $report_dir/6_final_clock.rpt
