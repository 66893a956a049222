source [file join [file dirname [info script]] stage.tcl]
open_stage floorplan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains $scan_domains 1000
set chain_bits [concat {*}[dict values $scan_domains]]

# REPAIR
# Every switching port gets a buffer of its own. The test pins are freed from their case analysis while the design is
# repaired, so that scan_en, which reaches every scan flop, gets a buffer tree; its slew counts in shift mode.
buffer_ports -inputs -outputs
estimate_parasitics -placement
hold_slvt_share 0.28
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
detailed_placement
improve_placement
check_placement -verbose
set chain_lengths [trace_scan_chains $chain_bits]

# ROUTABILITY
# A trial global route of a copy gives the overflow to expect; it changes nothing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set routable [check_routability -report_file $build_dir/place_congestion.rpt]

report_stage place
set handle [open $build_dir/place.summary a]
puts $handle "routable $routable"
puts $handle "longest_chain [tcl::mathfunc::max {*}[dict values $chain_lengths]]"
close $handle
save_stage place
