source [file join [file dirname [info script]] .. lib stage.tcl]

# One corner a session, so that no view takes another corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# CONSTRAINTS FOR VIEWS
# The clock port's driving cell would count into every arc of the view, so the view is timed without it.
set source [open $sdc_file]
set view_sdc $build_dir/view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell.*core_clk} $line]} continue
  puts $copy $line
}
close $source
close $copy
set sdc_file $view_sdc

# Routed stages, the ECO's among them, are timed on extracted wires, earlier ones on estimates.
set stage $::env(VIEW_STAGE)
open_stage $stage $corner
if {$stage ni {floorplan place clock}} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
