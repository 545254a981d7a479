source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The congestion report is written only where overflow is left. The guides
# are read by the channel count.
set report $report_dir/band_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose
write_guides $build_dir/band.guide
if {[file exists $report] && [file size $report]} {
  puts "Band: global routing leaves overflow, see $report"
} else {
  puts "Band: global routing leaves no overflow"
}
