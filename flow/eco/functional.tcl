# Procedures of the release 1.1 ECO on a routed level: the functional change from a plan of scripts/eco_cones.py,
# spare cells, placement with every start cell locked, scan stitching of the new flops, and repair rounds that touch
# no start cell. Kept apart from flow/lib so that the stages of release 1.0 do not change.

# PLAN REFERENCES
# A pin of the plan joins a net of the plan, a net of the routed database by its old name, the net on a cell's pin,
# a port's net or a new tie cell.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
      return $net
    }
    old {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "ECO: the routed database has no net $first" }
      return $net
    }
    pin {
      set inst [find_inst $first]
      if {$inst eq "NULL"} { error "ECO: the routed database has no cell $first" }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco11_[eco_count]_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      if {$net eq "NULL"} { error "ECO: port $first has no net" }
      return $net
    }
    tie {
      set master [[ord::get_db] findMaster ${first}x1_ASAP7_75t_R]
      set index [eco_count]
      set tie [odb::dbInst_create $block $master eco11_tie_$index]
      set net [odb::dbNet_create $block eco11_tie_net_$index]
      [$tie findITerm [expr {$first eq "TIEHI" ? "H" : "L"}]] connect $net
      lappend ::eco_new_cells $tie
      return $net
    }
  }
  error "ECO: cannot read the plan reference $reference"
}

# Cell names of the database escape the brackets of bus bits, as the synthesis netlist's escaped names hold them.
proc db_name {name} {
  string map [list {[} {\[} {]} {\]}] $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  return $inst
}

proc eco_count {} {
  return [incr ::eco_counter]
}

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else continue
  }
}

# FUNCTIONAL CHANGE
# New registers come as the scan flop of the same drive and threshold; their clock, scan enable and scan input are
# joined by eco_stitch once they are placed. Cones are copied gate by gate, changed endpoints move to the new
# cones, and gates that then drive nothing are removed. Returns the names of removed cells.
proc eco_apply_plan {plan} {
  global eco_registers eco_gates eco_endpoints
  source $plan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::eco_new_cells {}
  set ::eco_new_registers {}

  foreach register $eco_registers {
    lassign $register name master joins peers launching
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      error "ECO: new register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    [$inst findITerm QN] connect [odb::dbNet_create $block "eco11_[eco_count]_QN"]
    lappend ::eco_new_cells $inst
    lappend ::eco_new_registers [list $inst $peers $launching]
  }
  foreach gate $eco_gates {
    lassign $gate name master joins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "ECO: cannot make cell $name of $master" }
    lappend ::eco_new_cells $inst
  }
  foreach register $eco_registers {
    lassign $register name master joins
    foreach {pin reference} $joins { [[find_inst $name] findITerm $pin] connect [eco_net $reference] }
  }
  foreach gate $eco_gates {
    lassign $gate name master joins
    foreach {pin reference} $joins { [[find_inst $name] findITerm $pin] connect [eco_net $reference] }
  }

  # Endpoints move to their new cones; the old drivers are where dead logic starts.
  set candidates {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin reference
    if {$kind ne "pin"} { error "ECO: endpoint $kind $name is not a cell pin" }
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    if {$old ne "NULL"} { lappend candidates $old }
  }
  return [eco_remove_dead $candidates]
}

# Gates whose outputs reach nothing, back from the given nets. Registers, blocks, clock gates and cells kept from
# optimization stay.
proc eco_remove_dead {nets} {
  set block [ord::get_db_block]
  set names [lmap net $nets { $net getName }]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr readers }
    }
    if {$readers || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [output_iterms $driver] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getName] ne [$net getName] && \
          ([llength [$other getBTerms]] || [llength [$other getITerms]] > 1)} {
        set busy 1
      }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
    }
    lappend removed [$driver getName]
    set outputs [lmap iterm [output_iterms $driver] {
      set other [$iterm getNet]
      if {$other eq "NULL"} continue
      $other getName
    }]
    odb::dbInst_destroy $driver
    foreach name [concat $outputs $inputs] {
      set other [$block findNet $name]
      if {$other eq "NULL"} continue
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      } elseif {$name in $inputs} {
        lappend names $name
      }
    }
  }
  return $removed
}

# PLACEMENT
# Each new cell starts at the mean of the cells and ports it joins, the placed ones first; detailed placement then
# takes them to free sites with every other cell locked.
proc eco_seed_places {insts} {
  set block [ord::get_db_block]
  set new {}
  foreach inst $insts { dict set new [$inst getName] 1 }
  set places {}
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {[dict exists $new $name]} {
            if {![dict exists $places $name]} continue
            lassign [dict get $places $name] x y
          } else {
            lassign [$neighbour getLocation] x y
          }
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
          set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} { dict set places [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]] }
    }
  }
  set core [$block getCoreArea]
  foreach inst $insts {
    if {![dict exists $places [$inst getName]]} { error "ECO: no place found for [$inst getName]" }
    lassign [dict get $places [$inst getName]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Global placement of the cells given around their seeds, with every other cell locked, so that a copied cone lies
# together in free sites instead of scattered round its old neighbours.
proc eco_global_place {insts density} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $insts { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_placement -skip_initial_place -incremental -density $density
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Each input of a new cell on an old net moves to the copy of that net, behind the old net's buffers, whose driver
# lies nearest the cell. A load added at the root of a buffered tree, such as the core reset, slows every path
# through it.
proc eco_tap_nearest {insts} {
  set moved 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match eco11_* [$net getName]] || [$net isDoNotTouch]} continue
      set best $net
      set best_distance [driver_distance $net $x $y]
      foreach copy [buffered_copies $net] {
        set distance [driver_distance $copy $x $y]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "ECO: $moved inputs of new cells moved behind the buffers of their nets"
}

# Nets that carry the same value as a net through buffers of a repair tree.
proc buffered_copies {net} {
  set copies {}
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        if {![regexp {^BUFx} [[$reader getMaster] getName]] || [$reader isDoNotTouch]} continue
        set output [[$reader findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend copies $output
        lappend next $output
      }
    }
    set front $next
  }
  return $copies
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  }
  return 1e12
}

# Legalizes the cells given; every other placed cell is locked and keeps its place.
proc eco_legalize {insts} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $insts { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# SPARE CELLS
# Groups of a fixed mix on a regular grid over the core less blocks and macros, each group's inputs on one tie cell,
# outputs open, kept from optimization.
set spare_mix {
  inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 aoi22_0 AOI22x1
  oai22_0 OAI22x1 xor2_0 XOR2x1 ao22_0 AO22x1 flop_0 SDFHx1
}

proc spare_grid {count margin} {
  set block [ord::get_db_block]
  set unit [[ord::get_db] getDbuPerMicron]
  set core [$block getCoreArea]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin * $unit}] [expr {[$box yMin] - $margin * $unit}] \
      [expr {[$box xMax] + $margin * $unit}] [expr {[$box yMax] + $margin * $unit}]]
  }
  # The pitch is halved until the grid holds enough points, then found between the last two by bisection.
  set low 0.5
  set high [expr {max([$core dx], [$core dy]) / double($unit)}]
  for {set step 0} {$step < 40} {incr step} {
    set pitch [expr {($low + $high) / 2}]
    set points [spare_points $core $keep_out [expr {$pitch * $unit}]]
    if {[llength $points] == $count} break
    if {[llength $points] > $count} { set low $pitch } else { set high $pitch }
  }
  set points [spare_points $core $keep_out [expr {$low * $unit}]]
  if {[llength $points] < $count} { error "ECO: no grid holds $count spare groups" }
  # Extra points are dropped evenly along the grid.
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $points [expr {$index * [llength $points] / $count}]]
  }
  return $chosen
}

proc spare_points {core keep_out pitch} {
  set points {}
  set columns [expr {int([$core dx] / $pitch)}]
  set rows [expr {int([$core dy] / $pitch)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {int([$core xMin] + ($column + 0.5) * $pitch)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * $pitch)}]
      set inside 0
      foreach box $keep_out {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside 1; break }
      }
      if {!$inside} { lappend points [list $x $y] }
    }
  }
  return $points
}

proc eco_spares {count margin} {
  global spare_mix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [row_gaps]
  set cells {}
  set group 0
  foreach point [spare_grid $count $margin] {
    lassign $point x y
    set prefix [format "spare_%02d" $group]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
    set net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $net
    set members [list $tie]
    foreach {suffix master} $spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] ${prefix}_$suffix]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      lappend members $inst
    }
    # The group sits in one run of free sites nearest its grid point, the tie cell in the middle, so that the tie
    # net stays short.
    set members [linsert [lrange $members 1 end] [expr {[llength $members] / 2}] $tie]
    set width 0
    foreach inst $members { incr width [[$inst getMaster] getWidth] }
    lassign [take_gap rows $x $y $width] gap_x gap_y orient
    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation $gap_x $gap_y
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      incr gap_x [[$inst getMaster] getWidth]
    }
    $net setDoNotTouch 1
    lappend cells {*}$members
    incr group
  }
  puts "ECO: [llength $cells] spare cells in $group groups"
  return $cells
}

# Free runs of sites at every row height: {bottom {orient site_width {{x1 x2} ..}} ..}, after fillers are removed.
# Rows are split around blocks; cells, blocks and placement blockages take sites.
proc row_gaps {} {
  set block [ord::get_db_block]
  set levels {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [$box dy]
    set y [$box yMin]
    if {![dict exists $levels $y]} { dict set levels $y [list [$row getOrient] [[$row getSite] getWidth] {} {}] }
    set entry [dict get $levels $y]
    dict set levels $y [lreplace $entry 2 2 [concat [lindex $entry 2] [list [list [$box xMin] [$box xMax]]]]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set bottoms [lsort -integer [dict keys $levels]]
  set first [lindex $bottoms 0]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set low [expr {max(0, ($y1 - $first) / $height)}]
    set high [expr {min([llength $bottoms] - 1, ($y2 - 1 - $first) / $height)}]
    for {set level $low} {$level <= $high} {incr level} {
      set y [lindex $bottoms $level]
      if {$y >= $y2 || $y + $height <= $y1} continue
      set entry [dict get $levels $y]
      dict set levels $y [lreplace $entry 3 3 [concat [lindex $entry 3] [list [list $x1 $x2]]]]
    }
  }
  set gaps {}
  dict for {y entry} $levels {
    lassign $entry orient site segments used
    set used [lsort -integer -index 0 $used]
    set free {}
    foreach segment $segments {
      lassign $segment x x_max
      foreach interval $used {
        lassign $interval a b
        if {$b <= $x || $a >= $x_max} continue
        if {$a > $x} { lappend free [list $x $a [lindex $segment 0]] }
        set x [expr {max($x, $b)}]
      }
      if {$x < $x_max} { lappend free [list $x $x_max [lindex $segment 0]] }
    }
    dict set gaps $y [list $y $orient $site $free]
  }
  return $gaps
}

# The site-aligned spot of a run of the given width nearest a point, one site clear at each end; the run is then
# taken.
proc take_gap {gaps_name x y width} {
  upvar $gaps_name gaps
  set best ""
  dict for {level entry} $gaps {
    lassign $entry row_y orient site free
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy > [lindex $best 0]} continue
    set index 0
    foreach interval $free {
      lassign $interval a b origin
      set start [expr {$origin + (($a - $origin + $site - 1) / $site) * $site + $site}]
      set end [expr {$b - $site}]
      if {$start + $width <= $end} {
        set spot [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set spot [expr {$origin + (($spot - $origin) / $site) * $site}]
        if {$spot < $start} { set spot $start }
        set cost [expr {$dy + abs($spot + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $level $index $spot $row_y $orient] }
      }
      incr index
    }
  }
  if {$best eq ""} { error "ECO: no free run of $width database units in any row" }
  lassign $best cost level index spot row_y orient
  set entry [dict get $gaps $level]
  set free [lindex $entry 3]
  lassign [lindex $free $index] a b origin
  set free [lreplace $free $index $index [list $a $spot $origin] [list [expr {$spot + $width}] $b $origin]]
  dict set gaps $level [lreplace $entry 3 3 $free]
  return [list $spot $row_y $orient]
}

# SCAN
# Each new flop joins the clock net and scan enable of the nearest old flop of its clock and follows it in its chain.
# The old flop must drive its successor's scan input directly, so that the chain can be cut there.
proc eco_stitch {registers} {
  set block [ord::get_db_block]
  array set added_to {}
  foreach entry $registers {
    lassign $entry inst peers launching
    lassign [$inst getLocation] x y
    set anchor ""
    foreach peer [ranked_insts $peers $x $y] {
      set next [scan_successor $peer]
      if {$next ne ""} { set anchor $peer; break }
    }
    if {$anchor eq ""} { error "ECO: no flop of the clock of [$inst getName] can take it into its chain" }
    # A clock net takes at most two new flops, so that the latency of the flops already on it hardly moves.
    set clock_source ""
    foreach candidate [concat [ranked_insts $launching $x $y] [ranked_insts $peers $x $y]] {
      set clock_net [[$candidate findITerm CLK] getNet]
      if {[incr added_to([$clock_net getName])] <= 2} { set clock_source $candidate; break }
    }
    if {$clock_source eq ""} { error "ECO: no clock net of [$inst getName]'s clock can take another flop" }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
    set chain_net [[$anchor findITerm QN] getNet]
    set output [[$inst findITerm QN] getNet]
    set item [lindex $next 1]
    $item disconnect
    $item connect $output
    [$inst findITerm SI] connect $chain_net
    puts "ECO: [$inst getName] follows [$anchor getName] in its chain, clocked as [$clock_source getName]"
  }
}

# Cells of the given names, nearest a point first.
proc ranked_insts {names x y} {
  set ranked {}
  foreach name $names {
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $inst]
  }
  lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }
}

# The scan input or scan_out port that a flop's QN net feeds directly: {pin ITERM}, {port BTERM} or "".
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  return ""
}

# ROUTING
# Wires of nets whose pins changed or moved are taken off, the router lays them again, and nets left with markers
# are routed once more. The caller has started incremental global routing before its edits.
proc eco_route {before name} {
  global build_dir
  set block [ord::get_db_block]
  set after [block_state $block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_name [$net getName]
    set changed [expr {![dict exists $before nets $net_name] || \
                       [dict get $before nets $net_name] ne [dict get $after nets $net_name]}]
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
  puts "ECO: wires of $rerouted nets taken off"
  global_route -end_incremental -congestion_report_file $build_dir/${name}_congestion.rpt
  detailed_route -output_drc $build_dir/${name}_route_drc.rpt
  reroute_violations $block $build_dir/${name}_route_drc.rpt
  return $rerouted
}

# REPAIR
# One round on extracted wires in the mode of the constraints given. Start cells are kept from optimization, so the
# repair only adds buffers and resizes cells of the ECO.
proc eco_repair_round {stage setup_margin hold_margin name} {
  global kit_dir
  open_stage $stage {SS FF}
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  set block [ord::get_db_block]
  remove_fillers
  set kept {}
  set free {}
  foreach inst [$block getInsts] {
    if {[string match eco11_* [$inst getName]] || [dict exists $::eco_register_names [$inst getName]]} {
      dict set free [$inst getName] 1
      continue
    }
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  # Only nets on the ECO's cells may take buffers; clock nets never do.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set open 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set open 0; break }
      if {[dict exists $free [[$iterm getInst] getName]]} { set open 1 }
    }
    if {$open} continue
    $net setDoNotTouch 1
    lappend kept $net
  }
  set before [block_state $block]
  global_route -start_incremental
  # The new cones come unbuffered from synthesis, so their slews and loads are repaired first.
  if {$setup_margin ne ""} {
    repair_design -slew_margin $::slew_margin -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before cells [$inst getName]] || [dict get $before cells [$inst getName]] ne [cell_state $inst]} {
      lappend added $inst
    }
  }
  puts "ECO: repair added or resized [llength $added] cells"
  foreach object $kept { $object setDoNotTouch 0 }
  eco_legalize $added
  eco_route $before $name
  place_fillers
  global_connect
}
