# Standard-cell area, flops and memory inputs of the linked netlist.
proc netlist_figures {} {
  set block [ord::get_db_block]
  set unit [[$block getDataBase] getDbuPerMicron]
  set cell_area 0.0
  set flops 0
  set memory_inputs 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr memory_inputs }
      }
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[string match DFF* [$master getName]]} { incr flops }
  }
  return [dict create cell_area $cell_area flops $flops memory_inputs $memory_inputs]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set unit [[ord::get_db] getDbuPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}
}

# Cell area expected on the routed layout: the netlist plus scan flops, clock tree and repair buffers, hold buffers
# in front of the memories (about five a memory input).
proc layout_cell_area {tree_and_repair_share} {
  set figures [netlist_figures]
  set scan [expr {[dict get $figures flops] * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
  set hold [expr {5 * [dict get $figures memory_inputs] * [master_area BUFx2_ASAP7_75t_R]}]
  set netlist [dict get $figures cell_area]
  set total [expr {$netlist * (1 + $tree_and_repair_share) + $scan + $hold}]
  puts [format "cell area: netlist %.0f, scan %.0f, tree and repair %.0f, hold %.0f, layout %.0f um2" \
    $netlist $scan [expr {$netlist * $tree_and_repair_share}] $hold $total]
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
