source [file join [file dirname [info script]] stage.tcl]
open_stage $::env(ROUTED_STAGE)

# The cells stay instances of the kit's layouts, and pins go on the platform's pin datatype. The memory has no layout
# in the kit and stays empty; a partition at the top is its own routed GDS.
set cell_layouts {}
foreach flavor {R L SL} { lappend cell_layouts $kit_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }
if {[info exists partitions]} {
  foreach partition $partitions { lappend cell_layouts build/$partition/final.gds }
}
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} $build_dir/final.gds
