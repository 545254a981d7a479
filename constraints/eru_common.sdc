# PORT GROUPS
set ingress_inputs [get_ports {in_valid in_sop in_eop in_empty[*] in_data[*] in_dir in_ctx[*]}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_sop out_eop out_empty[*] out_data[*] out_host out_reason[*] out_ctx[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set scan_core_inputs [get_ports [concat scan_en scan_mode $core_chain_inputs]]
set scan_core_outputs [get_ports $core_chain_outputs]
set scan_ahb_inputs [get_ports {scan_in[39]}]
set scan_ahb_outputs [get_ports {scan_out[39]}]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical-corner view only, so their own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# CROSSINGS
# The AHB slave holds each command field (*_xing) stable from before its toggle
# flips until the core acknowledges it, and the core takes the toggle through a
# two-flop synchronizer. Each path into clk_core is bounded to one core period
# and its hold is not checked.
set ahb_crossing [get_cells u_ahb.*_xing*]
set_max_delay $core_period -ignore_clock_latency -from $ahb_crossing -to [get_clocks clk_core]
set_false_path -hold -from $ahb_crossing -to [get_clocks clk_core]

# Completion, ready and read data return into clk_ahb the same way, under the
# same bound and without a hold check.
set core_crossing [get_cells u_table.*_xing*]
set_max_delay $core_period -ignore_clock_latency -from $core_crossing -to [get_clocks clk_ahb]
set_false_path -hold -from $core_crossing -to [get_clocks clk_ahb]

