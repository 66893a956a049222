source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl

# The hold margin is that of the clock step, for the fast corner that this session does not load.
timing_eco_round route 10

report_stage eco 0
save_stage eco
