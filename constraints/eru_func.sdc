source [file join [file dirname [info script]] eru_period.sdc]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period 2500 [get_ports clk_ahb]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ahb}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_ahb}]
}

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] eru_common.sdc]

# RESET
# rst_core_n is asynchronous to both clocks and reaches only the asynchronous
# release flops of the two reset synchronizers, which let it go on their own
# clock. Its paths are bounded to one core period and their removal is not
# checked. Shift mode times it as a core input instead, through the bypass.
set release_flops [get_cells {u_core_reset.release_* u_core_reset_ahb.release_*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $release_flops
set_false_path -hold -from [get_ports rst_core_n] -to $release_flops

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_ahb]

# Ingress
set_input_delay {*}$core -max 350 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 350 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Egress
set_output_delay {*}$core -max 500 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 500 $egress_inputs
set_input_delay {*}$core -min 0 $egress_inputs

# AHB-Lite
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan: 30% of the core period
set scan_core_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$fabric -max 750 $scan_ahb_inputs
set_input_delay {*}$fabric -min 0 $scan_ahb_inputs
set_output_delay {*}$fabric -max 750 $scan_ahb_outputs
set_output_delay {*}$fabric -min 0 $scan_ahb_outputs
