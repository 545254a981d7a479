--- a/constraints/eru_common.sdc
+++ b/constraints/eru_common.sdc
@@ -37,8 +37,9 @@
 set_false_path -hold -from $ahb_crossing -to [get_clocks clk_core]
 
 # Completion, ready and read data return into clk_ahb the same way, under the
-# same bound and without a hold check.
-set core_crossing [get_cells u_table.*_xing*]
+# same bound and without a hold check. So does the length-mismatch toggle, which
+# holds each level for eight core cycles ahead of its synchronizer.
+set core_crossing [get_cells {u_table.*_xing* u_parser.*_xing*}]
 set_max_delay $core_period -ignore_clock_latency -from $core_crossing -to [get_clocks clk_ahb]
 set_false_path -hold -from $core_crossing -to [get_clocks clk_ahb]
 
