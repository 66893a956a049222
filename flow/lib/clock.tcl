# Builds the clock tree, then times the ports from the mean register arrival and repairs setup and hold.
# Clock wires are estimated on M5, which carries the tree's long runs, in place of the kit's averaged clock value.
proc build_clock_tree {root buffers max_skew hold_margin} {
  global sdc_file signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew
  set_propagated_clock [all_clocks]

  # Port budgets count from the mean clock arrival once the tree stands, so the constraints are read again.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
}
