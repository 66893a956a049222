source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/eco/functional.tcl

# Release 1.0's routed final camera takes spare cells only.
open_stage start
set block [ord::get_db_block]
remove_fillers
set before [block_state $block]
global_route -start_incremental

# SPARE CELLS
# 11 groups of 12 cells, about 1% of the camera's placed cells
set spares [eco_spares 11 2.0]


# ROUTING
eco_route $before eco11
place_fillers
global_connect
save_stage eco11
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage eco11 0
drt::check_drc -output_file $build_dir/eco11_drc.rpt
