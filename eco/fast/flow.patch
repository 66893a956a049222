--- a/flow/hymettus/clock.tcl
+++ b/flow/hymettus/clock.tcl
@@ -10,6 +10,15 @@
 build_clock_tree core_clk BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 25 $hold_margin \
   {balance_clock_to cfg_clk core_clk BUFx4_ASAP7_75t_L}
 
+# SECOND SETUP ROUND
+# A setup round that starts with a miss keeps every buffer of the placement's repairs; at 869 ps the tree's round
+# starts on one scan-in path, and the 3,000 buffers that a clean round takes out crowd the channel mouths. This round
+# starts clean and takes them out; hold is then repaired again.
+repair_timing -setup
+repair_timing -hold -hold_margin $hold_margin
+detailed_placement
+check_placement -verbose
+
 report_stage clock
 record_clock_figures core_clk $build_dir/clock.summary
 save_stage clock
