source [file join [file dirname [info script]] .. lib stage.tcl]

# Timing views and abstract of the routed top, for the chip that places it as a hard block. One corner a session, as
# for the partitions, so that no view takes another corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# CONSTRAINTS FOR VIEWS
# The top's constraints drive every input, its clock ports too, with a buffer. A clock port's driving cell would count
# into every arc of the view, so the view drives only the data inputs.
set source [open $sdc_file]
set view_sdc $build_dir/view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} {
      error "views: set_driving_cell without \[all_inputs\]: $line"
    }
  }
  puts $copy $line
}
close $source
close $copy
set sdc_file $view_sdc

# The routed top on extracted wires, with the partitions' views of the same corner.
open_stage $::env(ROUTED_STAGE) $corner
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
