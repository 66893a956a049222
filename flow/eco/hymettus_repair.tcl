source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/eco/functional.tcl

# The new registers may be resized; every other start cell keeps its master.
set eco_register_names {}
set handle [open $build_dir/eco11_registers.txt]
foreach name [split [string trim [read $handle]] \n] { dict set eco_register_names $name 1 }
close $handle

# FUNCTIONAL MODE
# Margins as the top's timing ECO of release 1.0 (flow/hymettus/setup.tcl).
eco_repair_round eco11_edit $eco_setup_margin $eco_hold_margin eco11_func
save_stage eco11_func
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage eco11_func 0
