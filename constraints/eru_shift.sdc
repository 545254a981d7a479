source [file join [file dirname [info script]] eru_period.sdc]

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ahb -period 10000 [get_ports clk_ahb]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ahb}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_ahb}]
}

# MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers so that rst_core_n controls the flops directly.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] eru_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_ahb]

# Ingress, egress and reset
set core_inputs [concat $ingress_inputs $egress_inputs [get_ports rst_core_n]]
set core_outputs [concat $ingress_outputs $egress_outputs]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan
set_input_delay {*}$core -max 3000 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 3000 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$fabric -max 3000 $scan_ahb_inputs
set_input_delay {*}$fabric -min 0 $scan_ahb_inputs
set_output_delay {*}$fabric -max 3000 $scan_ahb_outputs
set_output_delay {*}$fabric -min 0 $scan_ahb_outputs
