source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/eco/functional.tcl

# The routed level takes spare cells for later metal-only changes.
open_stage $::env(SPARE_START)
set block [ord::get_db_block]
remove_fillers
set before [block_state $block]
global_route -start_incremental

# SPARE CELLS
# Groups of 12 cells, about 1% of the level's placed cells
set spares [eco_spares $::env(SPARE_GROUPS) 2.0]

# ROUTING
eco_route $before spares
place_fillers
global_connect
save_stage spares
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage spares 0
drt::check_drc -output_file $build_dir/spares_drc.rpt
