source [file join [file dirname [info script]] stage.tcl]
open_stage $::env(ROUTED_STAGE)

# Netlist, constraints and parasitics of the routed level, as handed to integration.
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
