source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/clock.tcl
open_stage place {SS FF}

# Three trees: core_clk over the bands and into the partitions, cfg_clk for the register file and ts_clk for the time
# counter. The partitions' views carry their insertion delay, which the tree builder balances against, so the top's
# boundary flops are clocked at the arrival of the partitions' own registers.
# cfg_clk enters on its own port and its tree is shallow, while the core tree waits for the partitions' insertion
# delay, so the cfg tree is delayed at its root to the core registers' arrival.
build_clock_tree core_clk BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 25 $hold_margin \
  {balance_clock_to cfg_clk core_clk BUFx4_ASAP7_75t_L}

# SECOND SETUP ROUND
# A setup round that starts with a miss keeps every buffer of the placement's repairs, and the 3,000 buffers that a
# clean round takes out then crowd the channel mouths, so that global routing overflows there. The tree's round can
# start on one miss at a port or a scan input; this round starts clean and takes them out. Hold is repaired again.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_stage clock
record_clock_figures core_clk $build_dir/clock.summary
save_stage clock
