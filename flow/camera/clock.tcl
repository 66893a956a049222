source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/clock.tcl
open_stage place

# The memories' pins need about 50 ps of hold at every corner; the margin covers the fast corner, which this
# session does not load.
build_clock_tree BUFx12_ASAP7_75t_R {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} 25 20

report_stage clock
save_stage clock
