source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# OUTLINE
# As tall as the camera, so that the two stand in one row at the top, and as wide as the layout's cell area needs at
# the target utilization, but never narrower than two memory columns around a 32 um channel.
source build/camera/outline.tcl
set memories [find_memories]
set memory_width 16.72
set memory_height 42.0
set channel_least 32.0
set free_area [expr {[layout_cell_area $tree_and_repair_share] / $target_utilization}]
set core_area [expr {$free_area + [llength $memories] * $memory_width * $memory_height}]
set core_height $camera_core_height
set core_width [expr {max($core_area / $core_height, 2 * $memory_width + $channel_least)}]
set core_width [snap_up $core_width 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# MEMORIES
# Two columns from the south edge, the low half of each word west (mirrored, pins east) and the high half east (pins
# west), both facing the centre channel: staging bank 0, staging bank 1, then the descriptor queue, so that the
# memories that feed the AXI4 W and descriptor ports sit next to the south edge.
proc memories_of {pattern} { lsearch -all -inline -glob [find_memories] $pattern }
set low_half [concat [memories_of {u_staging.g_read??0??.g_memory??0??*}] [memories_of {u_staging.g_read??1??.g_memory??0??*}] \
  [memories_of {u_descriptor.g_memory??0??*}]]
set high_half [concat [memories_of {u_staging.g_read??0??.g_memory??1??*}] [memories_of {u_staging.g_read??1??.g_memory??1??*}] \
  [memories_of {u_descriptor.g_memory??1??*}]]
if {[llength $low_half] != 3 || [llength $high_half] != 3} { error "memories not found as expected: $memories" }
set west $core_margin
set east [expr {$core_margin + $core_width - $memory_width}]
set bottom $core_margin
place_macro_column $low_half $west $bottom MY 0.0
place_macro_column $high_half $east $bottom R0 0.0

# The channel's north mouth stays thin so that the memories' wires can leave it.
set mouth 3.0
set top [expr {$bottom + 3 * $memory_height}]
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

# SCAN
swap_scan_flops scan_en

save_stage floorplan
