source [file join [file dirname [info script]] .. lib stage.tcl]
open_netlist

# SCAN
swap_scan_flops scan_en

# MEMORIES
set memories [find_memories]
if {[llength $memories] != 8} { error "expected eight memories, found [llength $memories]" }
lassign [master_size [[[ord::get_db_block] findInst [lindex $memories 0]] getMaster]] memory_width memory_height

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

# OUTLINE
# Die and core are frozen (flow settings). The outline was derived once from a trial placement of the first netlist,
# as the specification's floorplan section describes.
initialize_floorplan -site $kit_site -die_area $die_area -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl
lassign $core_area core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# Memories of a column stand one 2.16 um step apart: abutted, the pins at their ends broke M4 spacing to the
# neighbour's supply.
set memory_gap 2.16
set west $core_x1
set east [expr {$core_x2 - $memory_width}]
set centre [snap_down [expr {$core_x1 + ($core_width - $memory_width) / 2}] 0.432]
set outer_bottom [snap_down [expr {$core_y1 + ($core_height - 3 * $memory_height - 2 * $memory_gap) / 2}] 2.16]
set centre_bottom [snap_down [expr {$core_y1 + ($core_height - 2 * $memory_height - $memory_gap) / 2}] 2.16]
place_macro_column [list [bank 0 low] [bank 1 low] [bank 2 low]] $west $outer_bottom MY $memory_gap
place_macro_column [list [bank 0 high] [bank 1 high]] $centre $centre_bottom R0 $memory_gap
place_macro_column [list [bank 3 low] [bank 3 high] [bank 2 high]] $east $outer_bottom R0 $memory_gap

# Channel mouths stay thin so that the memories' wires can leave the channels.
set mouth 3.0
foreach {x1 x2} [list [expr {$west + $memory_width}] $centre [expr {$centre + $memory_width}] $east] {
  soft_blockage $x1 [expr {$outer_bottom - $mouth}] $x2 $outer_bottom
  set top [expr {$outer_bottom + 3 * $memory_height + 2 * $memory_gap}]
  soft_blockage $x1 $top $x2 [expr {$top + $mouth}]
}

# PINS
# Frozen with the outline: link ingress on the south edge under the ingress logic, every other port north toward the
# top's band.
place_frozen_pins flow/camera/pins.txt

# TAPS
place_taps

# POWER
partition_grid

save_stage floorplan
