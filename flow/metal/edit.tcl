source [file join [file dirname [info script]] .. lib stage.tcl]

# Release 1.1's routed top. Cells, places and fill stay as they are; only connections change here.
read_kit SS
read_partition_views SS
read_db $build_dir/start.odb
set block [ord::get_db_block]

proc eco12_connect {cell pin old new} {
  global block
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "ECO12: no cell $cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO12: no pin $cell/$pin" }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $old} { error "ECO12: $cell/$pin is on '$current', the plan expects '$old'" }
  set target [$block findNet $new]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $new]
    $target setSigType SIGNAL
  }
  if {$net ne "NULL"} { $iterm disconnect }
  $iterm connect $target
}

# CONNECTIONS
# The used spares and their groups' tie nets lose dont_touch, which bars any change of their connections.
set handle [open $build_dir/eco12_used_spares.txt]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_net [$net getName]]} { $net setDoNotTouch 0 }
  }
}
close $handle
set cells_before [llength [$block getInsts]]
source $build_dir/eco12_plan.tcl
if {[llength [$block getInsts]] != $cells_before} { error "ECO12: the cell count changed" }


write_db $build_dir/eco12_edit.odb
write_def $build_dir/eco12_edit.def
