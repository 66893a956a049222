source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# SCAN
swap_scan_flops scan_en

# MEMORIES
# Two columns from the south edge, the low half of each word west (mirrored, pins east) and the high half east (pins
# west), both facing the centre channel: staging bank 0, staging bank 1, then the descriptor queue, so that the
# memories that feed the AXI4 W and descriptor ports sit next to the south edge.
set memories [find_memories]
lassign [master_size [[[ord::get_db_block] findInst [lindex $memories 0]] getMaster]] memory_width memory_height
proc memories_of {pattern} { lsearch -all -inline -glob [find_memories] $pattern }
set low_half [concat [memories_of {u_staging.g_read??0??.g_memory??0??*}] [memories_of {u_staging.g_read??1??.g_memory??0??*}] \
  [memories_of {u_descriptor.g_memory??0??*}]]
set high_half [concat [memories_of {u_staging.g_read??0??.g_memory??1??*}] [memories_of {u_staging.g_read??1??.g_memory??1??*}] \
  [memories_of {u_descriptor.g_memory??1??*}]]
if {[llength $low_half] != 3 || [llength $high_half] != 3} { error "memories not found as expected: $memories" }

# OUTLINE
# Die and core are frozen (flow settings). The outline was derived once from a trial placement of the first netlist,
# as tall as the camera, as the specification's floorplan section describes.
initialize_floorplan -site $kit_site -die_area $die_area -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl
lassign $core_area core_x1 core_y1 core_x2 core_y2

# Columns start and stand on 2.16 um steps, which keeps every memory pin on an M4 track, and memories stand one step
# apart, since abutted ones broke M4 spacing at their ends.
set memory_gap 2.16
set west $core_x1
set east [expr {$core_x2 - $memory_width}]
set bottom [snap_up $core_y1 2.16]
place_macro_column $low_half $west $bottom MY $memory_gap
place_macro_column $high_half $east $bottom R0 $memory_gap

# The channel's north mouth stays thin so that the memories' wires can leave it.
set mouth 3.0
set top [expr {$bottom + 3 * $memory_height + 2 * $memory_gap}]
soft_blockage [expr {$west + $memory_width}] $top $east [expr {$top + $mouth}]

# PINS
# Frozen with the outline: camera buses, time and register link on the north edge, the densest of the design, and
# AXI4 and descriptor ports south, right above their top pins.
place_frozen_pins flow/merge/pins.txt

# TAPS
place_taps

# POWER
partition_grid

save_stage floorplan
