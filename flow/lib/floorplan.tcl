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

# Signal pins exactly as the frozen pin file gives them (database units, absolute); supply pins come from the grid.
proc place_frozen_pins {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[[ord::get_db] getDbuPerMicron] != 1000} { error "pin file in units of 1/1000 um, database in 1/[[ord::get_db] getDbuPerMicron]" }
  set shapes {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 9} { error "$path: cannot read '$line'" }
    lassign $line name direction use status layer x1 y1 x2 y2
    if {$use ni {POWER GROUND}} { dict lappend shapes $name [list $status $layer $x1 $y1 $x2 $y2] }
  }
  close $handle

  dict for {name boxes} $shapes {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$path names $name, which the netlist does not have" }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box status layer x1 y1 x2 y2
      odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    # The database calls DEF's FIXED status FIRM
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes [$bterm getName]]} { lappend missing [$bterm getName] }
  }
  if {$missing ne {}} { error "$path places no pin for [llength $missing] ports: [lrange $missing 0 4]" }
  puts "frozen pins: [dict size $shapes] ports from $path"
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
