source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# OUTLINE
# The four cameras stand in a row above the south band, camera K over link K's pins, with the merge east of them
# over the AXI4 and descriptor pins. Channels of 10 um part them, and the north band above carries the top's logic and
# the camera-to-merge buses east. The row sets the width; the north band grows until the die is 2:1.
proc block_size {name} {
  set master [[ord::get_db] findMaster $name]
  set unit [[ord::get_db] getDbuPerMicron]
  list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}
lassign [block_size camera] camera_width camera_height
lassign [block_size merge] merge_width merge_height
set row_y [snap_up $south_band 2.16]
set die_width [snap_up [expr {2 * $end_margin + 4 * $camera_width + 4 * $channel + $merge_width}] 0.432]
set die_height [expr {max($row_y + max($camera_height, $merge_height) + $north_band, $aspect_ratio * $die_width)}]
set die_height [snap_up $die_height 2.16]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Every copy of the camera keeps the same orientation. Origins lie on a 0.432 um grid, so that the partitions' pins
# fall on the top's M3 and M5 tracks.
set partition_x {}
for {set camera 0} {$camera < 4} {incr camera} {
  set x [snap_up [expr {$end_margin + $camera * ($camera_width + $channel)}] 0.432]
  place_macro -macro_name u_camera$camera -location [list $x $row_y] -orientation R0 -exact
  lappend partition_x $x
}
set merge_x [snap_up [expr {$end_margin + 4 * ($camera_width + $channel)}] 0.432]
place_macro -macro_name u_merge -location [list $merge_x $row_y] -orientation R0 -exact

# Strips above and below the partitions stay thin, so that the wires of their dense north edges (about 450 pins a
# camera and 1,100 at the merge) can fan out into the bands; the first routes overflowed right there.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set unit [[ord::get_db] getDbuPerMicron]
  set x1 [expr {double([$box xMin]) / $unit}]
  set x2 [expr {double([$box xMax]) / $unit}]
  set y1 [expr {double([$box yMin]) / $unit}]
  set y2 [expr {double([$box yMax]) / $unit}]
  soft_blockage $x1 $y2 $x2 [expr {$y2 + $pin_escape}]
  soft_blockage $x1 [expr {$y1 - $pin_escape / 2}] $x2 $y1
}

# PINS
# South edge from the pin-order file, west to east and LSB west: each link's pins under its camera's link pins, the
# AXI4 and descriptor pins under the merge's own. North pins go where their logic is.
proc pin_span {master pattern origin} {
  set unit [[ord::get_db] getDbuPerMicron]
  set xs {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend xs [expr {$origin + double([$box xMin] + [$box xMax]) / 2 / $unit}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set groups {}
set handle [open flow/hymettus/south_pins.txt]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line port group
  dict lappend groups $group $port
}
close $handle
for {set camera 0} {$camera < 4} {incr camera} {
  lassign [pin_span camera link_* [lindex $partition_x $camera]] x1 x2
  place_pins_in_order [dict get $groups link$camera] south [expr {$x1 - 2}] [expr {$x2 + 2}] $pin_layers
}
set host_pins [concat [dict get $groups axi_aw] [dict get $groups axi_w] [dict get $groups axi_b] [dict get $groups descriptor]]
lassign [pin_span merge m_axi_* $merge_x] x1 x2
lassign [pin_span merge desc_* $merge_x] y1 y2
place_pins_in_order $host_pins south [expr {min($x1, $y1)}] [expr {max($x2, $y2)}] $pin_layers
set south_pins [concat [dict get $groups link0] [dict get $groups link1] [dict get $groups link2] [dict get $groups link3] $host_pins]
set north_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ni $south_pins && [$bterm getSigType] eq "SIGNAL"} { lappend north_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M6 -ver_layers $pin_layers -corner_avoidance 2

# TAPS
place_taps

# POWER
# M1 and M2 rails for the top's own cells and M7 to M9 straps. The partitions are joined from M7 down to their M6
# supply pins. Cut pitches on V6 and V8 keep pdngen's via arrays within the deck's spacing. M8 and M9 carry only
# supplies, so their straps are at the layers' largest width on a 12.5 um pitch: the top is fed at bumps, not along
# whole straps, and at a 25 um pitch of 1.6 um straps the drop was 3.5% on VDD and 5.3% on VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {camera merge}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# SCAN
swap_scan_flops scan_en

save_stage floorplan
