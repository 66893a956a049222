source [file join [file dirname [info script]] .. lib stage.tcl]

# The spliced DEF becomes the routed database of release 1.2's top.
read_kit SS
read_partition_views SS
read_def $build_dir/eco12.def
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { $net setSpecial }
}
write_db $build_dir/eco12.odb
write_def $build_dir/eco12_readback.def
