source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# SCAN
# Scan flops go in first, so that the trial placement below counts their area.
swap_scan_flops scan_en

# MEMORIES
# Two columns from the south edge, the low half of each word west (mirrored, pins east) and the high half east (pins
# west), both facing the centre channel: staging bank 0, staging bank 1, then the descriptor queue, so that the
# memories that feed the AXI4 W and descriptor ports sit next to the south edge.
set memories [find_memories]
lassign [master_size [[[ord::get_db_block] findInst [lindex $memories 0]] getMaster]] memory_width memory_height
set macro_area [expr {[llength $memories] * $memory_width * $memory_height}]
proc memories_of {pattern} { lsearch -all -inline -glob [find_memories] $pattern }
set low_half [concat [memories_of {u_staging.g_read??0??.g_memory??0??*}] [memories_of {u_staging.g_read??1??.g_memory??0??*}] \
  [memories_of {u_descriptor.g_memory??0??*}]]
set high_half [concat [memories_of {u_staging.g_read??0??.g_memory??1??*}] [memories_of {u_staging.g_read??1??.g_memory??1??*}] \
  [memories_of {u_descriptor.g_memory??1??*}]]
if {[llength $low_half] != 3 || [llength $high_half] != 3} { error "memories not found as expected: $memories" }

# Core of the given width at the camera's height, with both memory columns placed.
proc merge_core {core_width} {
  global core_margin kit_site kit_dir memory_width memory_height low_half high_half
  global camera_core_height die_width die_height west east bottom memory_gap
  set core_width [snap_up $core_width 0.432]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$camera_core_height + 2 * $core_margin}]
  initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $camera_core_height}]]
  source $kit_dir/openRoad/make_tracks.tcl
  foreach name [find_memories] { [[ord::get_db_block] findInst $name] setPlacementStatus UNPLACED }
  set west $core_margin
  set east [expr {$core_margin + $core_width - $memory_width}]
  set bottom [snap_up $core_margin 2.16]
  place_macro_column $low_half $west $bottom MY $memory_gap
  place_macro_column $high_half $east $bottom R0 $memory_gap
  return $core_width
}

# Columns start and stand on 2.16 um steps, which keeps every memory pin on an M4 track, and memories stand one step
# apart, since abutted ones broke M4 spacing at their ends.
set memory_gap 2.16

# PROVISIONAL OUTLINE
# As tall as the camera, so that the two stand in one row at the top. The trial core leaves the netlist a quarter more
# area than the target asks, for the growth of placement and repair; a trial placement in it gives the real figure.
source build/camera/outline.tcl
set channel_least 32.0
set narrowest [expr {2 * $memory_width + $channel_least}]
set trial_area [expr {1.25 * [cell_area] / $target_utilization + $macro_area}]
merge_core [expr {max($trial_area / $camera_core_height, $narrowest)}]
set placed_area [placed_and_repaired_area $place_density]

# OUTLINE
# As wide as the layout's cell area needs at the target utilization, but never narrower than two memory columns around
# a 32 um channel.
set free_area [expr {[layout_cell_area $placed_area] / $target_utilization}]
set core_width [merge_core [expr {max(($free_area + $macro_area) / $camera_core_height, $narrowest)}]]
puts [format "merge outline: die %.2f x %.2f um, core %.2f x %.2f um, channel %.2f um, free area %.0f um2" \
  $die_width $die_height $core_width $camera_core_height [expr {$core_width - 2 * $memory_width}] \
  [expr {$core_width * $camera_core_height - $macro_area}]]

# The channel's north mouth stays thin so that the memories' wires can leave it.
set mouth 3.0
set top [expr {$bottom + 3 * $memory_height + 2 * $memory_gap}]
soft_blockage [expr {$west + $memory_width}] $top $east [expr {$top + $mouth}]

# PINS
# Camera buses, time and register link enter on the north edge, the densest of the design; AXI4 and descriptor ports
# leave south, right above their top pins.
set south_pins {}
foreach pattern {m_axi_* desc_*} { lappend south_pins {*}[ports_of $pattern] }
set north_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ni $south_pins && [$bterm getSigType] eq "SIGNAL"} { lappend north_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 1 -min_distance 1 -min_distance_in_tracks

# TAPS
place_taps

# POWER
partition_grid

save_stage floorplan
