source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# OUTLINE
# The four cameras stand in a row above the south band, camera K over link K's pins, with the merge east of them
# over the AXI4 and descriptor pins. Channels of 10 um part them, and the north band above carries the top's logic and
# the camera-to-merge buses east. Die and core are frozen (flow settings); the row set the width, and the north band
# grew until the die was 2:1.
lassign [master_size [[ord::get_db] findMaster camera]] camera_width
set row_y [snap_up $south_band 2.16]
initialize_floorplan -site $kit_site -die_area $die_area -core_area $core_area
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

# Strips above and below the partition row stay thin, so that the wires of the partitions' dense north edges (about
# 450 pins a camera and 1,100 at the merge) can fan out into the bands; the first routes overflowed right there. Each
# strip runs the row's whole width: strips over single partitions left the channel mouths between them open, and
# repair buffers crowded into them (530 cells in 10 x 8 um between camera 3 and the merge).
set unit [[ord::get_db] getDbuPerMicron]
set row_x1 {}
set row_x2 {}
set row_y1 {}
set row_y2 {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_x1 [expr {double([$box xMin]) / $unit}]
  lappend row_x2 [expr {double([$box xMax]) / $unit}]
  lappend row_y1 [expr {double([$box yMin]) / $unit}]
  lappend row_y2 [expr {double([$box yMax]) / $unit}]
}
set x1 [tcl::mathfunc::min {*}$row_x1]
set x2 [tcl::mathfunc::max {*}$row_x2]
set y1 [tcl::mathfunc::min {*}$row_y1]
set y2 [tcl::mathfunc::max {*}$row_y2]
soft_blockage $x1 $y2 $x2 [expr {$y2 + $pin_escape}]
soft_blockage $x1 [expr {$y1 - $pin_escape / 2}] $x2 $y1

# PINS
# Frozen with the outline. The south edge follows the pin-order file, west to east and LSB west: each link's pins
# under its camera's link pins, the AXI4 and descriptor pins under the merge's own. North pins stand where their logic
# is.
place_frozen_pins flow/hymettus/pins.txt

# TAPS
place_taps

# The channels between the partitions take no cells besides their end caps. The clock stage's repairs put up to 750
# buffers into one channel, whose wires then crowded the channel mouths until global routing overflowed.
set edges [lsort -real -index 0 [lmap left $row_x1 right $row_x2 { list $left $right }]]
set cap [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]}]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set low [expr {round([lindex $east 0] * $unit)}]
  set high [expr {round([lindex $west 1] * $unit)}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < round([lindex $west 1] * $unit) || [$box xMax] > round([lindex $east 0] * $unit)} continue
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  if {$high - $low <= 2 * $cap} { error "no rows found in the channel east of x = [lindex $west 1] um" }
  odb::dbBlockage_create [ord::get_db_block] [expr {$low + $cap}] [expr {round($y1 * $unit)}] \
    [expr {$high - $cap}] [expr {round($y2 * $unit)}]
}

# POWER
# M1 and M2 rails for the top's own cells and M7 to M9 straps. The partitions are joined from M7 down to their M6
# supply pins. Cut pitches on V6 and V8 keep pdngen's via arrays within the deck's spacing. M7 runs at the partitions'
# M6 pitch of 5.4 um: at 10.8 um the current of a partition, fed at the middle of its 0.29 um M6 pins, ran up to 6 um
# along them to the next strap, half of the top's drop. Its offset puts a strap of each net within 1.8 um of every
# partition's middle. M8 and M9 carry only supplies, at the layers' largest width on a 6.25 um pitch, which halves
# the mesh's resistance between the bump pads against 12.5 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.388
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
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
