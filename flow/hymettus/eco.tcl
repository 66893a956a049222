source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl

# The routed top, repaired once more on extracted wires with the margins of its setup.
timing_eco_round final $eco_setup_margin $eco_hold_margin

save_stage eco
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage eco 0
drt::check_drc -output_file $build_dir/eco_drc.rpt
