source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# SCAN
# Scan flops go in first, so that the trial placement below counts their area.
swap_scan_flops scan_en

# MEMORIES
set memories [find_memories]
if {[llength $memories] != 8} { error "expected eight memories, found [llength $memories]" }
lassign [master_size [[[ord::get_db_block] findInst [lindex $memories 0]] getMaster]] memory_width memory_height
set macro_area [expr {[llength $memories] * $memory_width * $memory_height}]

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

# Die 1:2 around a core of the given width, with the memory columns placed.
proc camera_core {core_width} {
  global core_margin kit_site kit_dir memory_width memory_height
  global die_width die_height core_height west east centre outer_bottom memory_gap
  set core_width [snap_up $core_width 0.432]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set core_height [snap_up [expr {2 * $die_width - 2 * $core_margin}] 2.16]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $kit_dir/openRoad/make_tracks.tcl
  foreach name [find_memories] { [[ord::get_db_block] findInst $name] setPlacementStatus UNPLACED }

  set west $core_margin
  set east [expr {$core_margin + $core_width - $memory_width}]
  set centre [snap_down [expr {$core_margin + ($core_width - $memory_width) / 2}] 0.432]
  set outer_bottom [snap_down [expr {$core_margin + ($core_height - 3 * $memory_height - 2 * $memory_gap) / 2}] 2.16]
  set centre_bottom [snap_down [expr {$core_margin + ($core_height - 2 * $memory_height - $memory_gap) / 2}] 2.16]
  place_macro_column [list [bank 0 low] [bank 1 low] [bank 2 low]] $west $outer_bottom MY $memory_gap
  place_macro_column [list [bank 0 high] [bank 1 high]] $centre $centre_bottom R0 $memory_gap
  place_macro_column [list [bank 3 low] [bank 3 high] [bank 2 high]] $east $outer_bottom R0 $memory_gap
  return $core_width
}

# Memories of a column stand one 2.16 um step apart: abutted, the pins at their ends broke M4 spacing to the
# neighbour's supply.
set memory_gap 2.16

# PROVISIONAL OUTLINE
# The narrowest core that takes three memory columns and two channels of the least routable width. A trial placement
# in it gives the cell area that placement and repair reach.
set channel_least 9.0
set logic_band_least 4.5
set narrowest [expr {max(3 * $memory_width + 2 * $channel_least, (3 * $memory_height + 2 * $memory_gap + 2 * $logic_band_least - $core_margin * 2) / 2)}]
camera_core $narrowest
set placed_area [placed_and_repaired_area $place_density]

# OUTLINE
# The core beside the memories holds the layout's cell area at the target utilization. With the die at 1:2 the core
# height is twice the core width plus one margin, so the width solves 2 w^2 + 2 m w = core area.
set free_area [expr {[layout_cell_area $placed_area] / $target_utilization}]
set core_area [expr {$free_area + $macro_area}]
set width_for_area [expr {(-2 * $core_margin + sqrt(4 * $core_margin ** 2 + 8 * $core_area)) / 4}]
set core_width [camera_core [expr {max($width_for_area, $narrowest)}]]
set channel [expr {($core_width - 3 * $memory_width) / 2}]
puts [format "camera outline: die %.2f x %.2f um, core %.2f x %.2f um, channels %.2f um, free area %.0f um2" \
  $die_width $die_height $core_width $core_height $channel [expr {$core_width * $core_height - $macro_area}]]
set handle [open $build_dir/outline.tcl w]
puts $handle "set camera_core_height $core_height"
close $handle

# Channel mouths stay thin so that the memories' wires can leave the channels.
set mouth 3.0
foreach {x1 x2} [list [expr {$west + $memory_width}] $centre [expr {$centre + $memory_width}] $east] {
  soft_blockage $x1 [expr {$outer_bottom - $mouth}] $x2 $outer_bottom
  set top [expr {$outer_bottom + 3 * $memory_height + 2 * $memory_gap}]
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

save_stage floorplan
