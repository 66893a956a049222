proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set unit [[ord::get_db] getDbuPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}
}

# Standard-cell area of the block, taps included.
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
  }
  return $area
}

# Cell area after global placement and design repair, measured in a trial on the provisional outline and then taken
# back. The trial places pins freely, places the taps and repairs as the placement stage does.
proc placed_and_repaired_area {density} {
  global pin_layers
  begin_trial
  place_pins -hor_layers M4 -ver_layers $pin_layers
  place_taps
  global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  set area [cell_area]
  end_trial -undo
  return $area
}

# Clock sinks and the nets that drive memory inputs from logic (tie cells and the clock left out).
proc clock_and_memory_figures {} {
  set sinks 0
  set memory_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr sinks }
    if {![$master isBlock]} continue
    incr sinks
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [driven_by_tie $net]} continue
      dict set memory_nets [$net getName] 1
    }
  }
  list $sinks [dict size $memory_nets]
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Data inputs of the block, the clock left out.
proc data_inputs {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "core_clk"} { incr count }
  }
  return $count
}

# Cell area expected on the routed layout: the placed and repaired area, one tree buffer for every ten clock sinks
# (the trial trees built about that many, BUFx6f on average), five hold buffers on each net into a memory, whose pins need about 50 ps of
# hold, and four on each data input. The inputs' minimum delay is 0 at the mean register arrival, and the trial
# trees clocked the input registers behind clock gates up to 40 ps later than that.
proc layout_cell_area {placed_area} {
  lassign [clock_and_memory_figures] sinks memory_nets
  set inputs [data_inputs]
  set buffer [master_area BUFx2_ASAP7_75t_R]
  set tree [expr {$sinks / 10.0 * [master_area BUFx6f_ASAP7_75t_L]}]
  set hold [expr {(5 * $memory_nets + 4 * $inputs) * $buffer}]
  set total [expr {$placed_area + $tree + $hold}]
  puts [format "cell area: placed and repaired %.0f, tree %.0f (%d sinks), hold %.0f (%d memory nets, %d inputs), layout %.0f um2" \
    $placed_area $tree $sinks $hold $memory_nets $inputs $total]
  return $total
}

# Rounds a length up to a whole number of steps.
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Memories by query, in instance-name order, which follows the RTL's bank numbering.
proc find_memories {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
  }
  return [lsort -dictionary $memories]
}

# Stacks macros upwards from (x, y), a gap apart.
proc place_macro_column {names x y orientation gap} {
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set y [expr {$y + double([$master getHeight]) / [[ord::get_db] getDbuPerMicron] + $gap}]
  }
}

# A soft placement blockage in microns, where the placer keeps density low but may still put buffers.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set unit [[ord::get_db] getDbuPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
    [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]]
  $blockage setSoft
}

# Places ports in the given order along the south or north edge between x1 and x2, spread evenly and alternating
# over the given layers, each on a track of its layer.
proc place_pins_in_order {names edge x1 x2 layers} {
  set block [ord::get_db_block]
  set unit [[ord::get_db] getDbuPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? double([$die yMin]) / $unit : double([$die yMax]) / $unit}]
  set count [llength $names]
  set step [expr {($x2 - $x1) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [expr {$x1 + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Ports of a bus or a scalar in LSB-first order.
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

# Taps every 25 um of each row, kept 1 um off the macros, and in every row segment that tapcell leaves bare.
proc place_taps {} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1
  tap_bare_rows TAPCELL_ASAP7_75t_R
}

# Adds a tap at the west end of every row segment that tapcell left without one, as it does with rows under
# 14 um beside macros.
proc tap_bare_rows {tap_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master]
  set tapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set xs [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}]
    set found 0
    foreach x $xs { if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break } }
    if {$found} continue
    set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
  puts "taps added to bare rows: $added"
}

# Partition power grid: M1 and M2 rails, M5 and M6 straps with supply pins on M6, M5 joined down to the memories' M4 pins.
proc partition_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
  add_pdn_connect -grid memories -layers {M4 M5}
  pdngen
}

# Width and height of a master in microns.
proc master_size {master} {
  set unit [[ord::get_db] getDbuPerMicron]
  list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}
