# One timing round on a routed database: repair on the extracted parasitics, then only the touched nets are routed
# again. Cells that were there keep their places.
proc timing_eco_round {stage hold_margin} {
  global build_dir kit_dir
  open_stage $stage
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  set before {}
  foreach inst [[ord::get_db_block] getInsts] { lappend before [$inst getName] }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  set block [ord::get_db_block]
  foreach name $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach name $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  detailed_route
  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
  global_connect
}
