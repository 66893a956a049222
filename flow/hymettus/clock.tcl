source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/clock.tcl
open_stage place

# Three trees: core_clk over the bands and into the partitions, cfg_clk for the register file and ts_clk for the
# time counter. The hold margin covers the fast corner, which this session does not load.
build_clock_tree BUFx12_ASAP7_75t_R {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} 25 10

report_stage clock
save_stage clock
