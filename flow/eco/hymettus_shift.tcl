source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/eco/functional.tcl

set eco_register_names {}
set handle [open $build_dir/eco11_registers.txt]
foreach name [split [string trim [read $handle]] \n] { dict set eco_register_names $name 1 }
close $handle

# SHIFT MODE
# The new scan nets get their hold repair here, which the functional constraints do not see.
set sdc_file constraints/hymettus_shift.sdc
eco_repair_round eco11_func "" $eco_hold_margin eco11_shift
save_stage eco11

# REPORTS
# Timing of the report is in shift mode; the functional round reports its own.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage eco11 0
drt::check_drc -output_file $build_dir/eco11_drc.rpt
