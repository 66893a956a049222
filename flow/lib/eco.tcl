# One timing round on a routed database, at the slow and fast corner on extracted wires: setup and hold are repaired
# to the margins given, cells that were there keep their places and masters unless the repair resized them, and only
# the nets whose pins changed or moved are routed again.
proc timing_eco_round {stage setup_margin hold_margin} {
  global kit_dir build_dir
  open_stage $stage {SS FF}
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  set block [ord::get_db_block]
  remove_fillers
  set before [block_state $block]

  global_route -start_incremental
  # Routed wires give some nets slews over the limit that the global-route estimates passed. The test pins are freed
  # from their case analysis for this repair, as at placement, so that the scan enable tree's slews count too.
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design -slew_margin $::slew_margin -cap_margin 10
  set_case_analysis 0 $test_pins
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before cells $name]} continue
    if {[dict get $before cells $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Wires of nets whose pins changed or moved are taken off; the router lays them again.
  set after [block_state $block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before nets $name] || [dict get $before nets $name] ne [dict get $after nets $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $before cells $inst_name] || \
            [dict get $before cells $inst_name] ne [dict get $after cells $inst_name]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size [dict get $before cells]]}] cells added, wires of $rerouted nets taken off"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_route_drc.rpt
  reroute_violations $block $build_dir/eco_route_drc.rpt
  place_fillers
  global_connect
}

# Master and place of each cell, and the pins of each signal net, by name.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc block_state {block} {
  set cells {}
  foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [dict create cells $cells nets $nets]
}

# Nets that the router left with markers lose their wires and are routed again, twice at most.
proc reroute_violations {block report} {
  for {set round 1} {$round <= 2} {incr round} {
    set handle [open $report]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set destroyed 0
    foreach source $nets {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {$destroyed == 0} return
    puts "ECO: round $round, wires of $destroyed nets with markers taken off"
    detailed_route -output_drc $report
  }
}
