source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/lib/clock.tcl
open_stage place {SS FF}

# SLVT buffers take about 25 ps off the insertion delay of LVT ones at the slow corner, and the tree is a few hundred
# of the cells, far inside the SLVT share. The memories join the tree next to the registers around them.
build_clock_tree core_clk BUFx12_ASAP7_75t_SL {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  25 $hold_margin

report_stage clock
record_clock_figures core_clk $build_dir/clock.summary
save_stage clock
