source [file join [file dirname [info script]] stage.tcl]
open_stage clock {SS FF}
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 and M3 carry the memories' pin escapes and most short nets, so they keep more room than the stock adjustment.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] end] 0.2
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route 0

# REPAIR ON GLOBAL WIRES
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
repair_antennas
estimate_parasitics -global_routing
report_stage global_repair 0
save_stage global_route

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
finish_route

# FILL AND SUPPLIES
place_fillers
global_connect
check_placement -verbose

# EXTRACTED TIMING
save_stage final
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage final 0
drt::check_drc -output_file $build_dir/final_drc.rpt
