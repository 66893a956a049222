source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/eco/functional.tcl

# Release 1.0's routed top, with the plan of the changed RTL's cones.
open_stage start {SS FF}
set block [ord::get_db_block]
remove_fillers
set before [block_state $block]
global_route -start_incremental

# FUNCTIONAL CHANGE
set removed [eco_apply_plan $build_dir/eco11_plan.tcl]
set handle [open $build_dir/eco11_removed.txt w]
foreach name $removed { puts $handle $name }
close $handle
set handle [open $build_dir/eco11_registers.txt w]
foreach entry $eco_new_registers { puts $handle [[lindex $entry 0] getName] }
close $handle
puts "ECO: [llength $eco_new_cells] cells added, [llength $removed] dead cells removed"

# SPARE CELLS
# 20 groups of 12 cells, about 1% of the top's placed cells
set spares [eco_spares 20 2.0]

# PLACEMENT
eco_seed_places $eco_new_cells
eco_global_place $eco_new_cells 0.7
eco_legalize $eco_new_cells
eco_tap_nearest $eco_new_cells
eco_stitch $eco_new_registers

# ROUTING
eco_route $before eco11_edit
place_fillers
global_connect
save_stage eco11_edit
