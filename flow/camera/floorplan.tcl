source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# OUTLINE
# The die is 1:2 and sized for the layout's cell area at the target utilization, but the core is never narrower than
# three memory columns with two pin channels, nor lower than a column of three memories with room for logic south and
# north. Where a floor binds, the other side grows to keep the die at 1:2.
set memories [find_memories]
if {[llength $memories] != 8} { error "expected eight memories, found [llength $memories]" }
set memory_width 16.72
set memory_height 42.0
set channel_least 13.0
set logic_band_least 8.0
set free_area [expr {[layout_cell_area $tree_and_repair_share] / $target_utilization}]
set core_area [expr {$free_area + [llength $memories] * $memory_width * $memory_height}]
set core_width [expr {max(sqrt($core_area / $aspect_ratio), 3 * $memory_width + 2 * $channel_least)}]
set core_height [expr {max($core_area / $core_width, 3 * $memory_height + 2 * $logic_band_least)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$die_height < $aspect_ratio * $die_width} {
  set die_height [expr {$aspect_ratio * $die_width}]
} else {
  set die_width [expr {$die_height / $aspect_ratio}]
}
set core_width [snap_up [expr {$die_width - 2 * $core_margin}] 0.432]
set core_height [snap_up [expr {$die_height - 2 * $core_margin}] 2.16]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set handle [open $build_dir/outline.tcl w]
puts $handle "set camera_core_height $core_height"
close $handle

# MEMORIES
# Three columns: west against the core edge and mirrored so its pins face east, east against the core edge with pins
# west, and two in the centre facing the west channel. The two halves of a row (low and high bank of a pair) face each
# other across a channel: pairs 0 and 1 across the west channel, pair 3 stacked in the east column, and pair 2 across
# the north ends of both, next to the read port. Columns are centred in height on rows of 2.16 um, which keeps every
# memory pin on an M4 track.
proc bank {pair half} {
  set found [lsearch -all -inline -glob [find_memories] "*g_pair??$pair??*u_bank_$half*"]
  if {[llength $found] != 1} { error "no single memory for pair $pair, $half half: $found" }
  return [lindex $found 0]
}
set west $core_margin
set east [expr {$core_margin + $core_width - $memory_width}]
set centre [snap_down [expr {$core_margin + ($core_width - $memory_width) / 2}] 0.432]
set outer_bottom [snap_down [expr {$core_margin + ($core_height - 3 * $memory_height) / 2}] 2.16]
set centre_bottom [snap_down [expr {$core_margin + ($core_height - 2 * $memory_height) / 2}] 2.16]
place_macro_column [list [bank 0 low] [bank 1 low] [bank 2 low]] $west $outer_bottom MY 0.0
place_macro_column [list [bank 0 high] [bank 1 high]] $centre $centre_bottom R0 0.0
place_macro_column [list [bank 3 low] [bank 3 high] [bank 2 high]] $east $outer_bottom R0 0.0

# Channel mouths stay thin so that the memories' wires can leave the channels.
set mouth 3.0
foreach {x1 x2} [list [expr {$west + $memory_width}] $centre [expr {$centre + $memory_width}] $east] {
  soft_blockage $x1 [expr {$outer_bottom - $mouth}] $x2 $outer_bottom
  set top [expr {$outer_bottom + 3 * $memory_height}]
  soft_blockage $x1 $top $x2 [expr {$top + $mouth}]
}

# PINS
# Link ingress enters on the south edge under the ingress logic; every other port leaves north toward the top's band.
set link_pins {}
foreach pattern {link_tdata* link_tkeep* link_tuser link_tlast link_tvalid link_tready} {
  lappend link_pins {*}[ports_of $pattern]
}
set north_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ni $link_pins && [$bterm getSigType] eq "SIGNAL"} { lappend north_pins [$bterm getName] }
}
set link_x1 [expr {$west + $memory_width + 2}]
set link_x2 [expr {$east - 2}]
set_io_pin_constraint -pin_names $link_pins -region bottom:$link_x1-$link_x2
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2

# TAPS
place_taps

# POWER
partition_grid

# SCAN
swap_scan_flops scan_en

save_stage floorplan
