# Times the three levels flat: the top's final netlist with every partition's final netlist and parasitics.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set build $::env(FLAT_BUILD)
source [file join [file dirname [info script]] kit.tcl]

# LIBRARIES
# The same dated Liberty files as the flow reads. The kit holds a second, newer SIMPLE view of RVT at FF alone, which
# would replace the first under the same library name.
foreach file [kit_liberty $corner $kit_vts] { read_liberty $file }
read_liberty $kit_lib_dir/fakeram_256x64.lib

# NETLISTS AND PARASITICS
read_verilog $build/camera/final.v
read_verilog $build/merge/final.v
read_verilog $build/hymettus/final.v
link_design hymettus
read_spef $build/hymettus/final.spef
foreach camera {0 1 2 3} {
  read_spef -path u_camera$camera $build/camera/final.spef
}
read_spef -path u_merge $build/merge/final.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source constraints/hymettus_$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
report_check_types -max_slew -max_capacitance -violators

# A negative slack anywhere fails the run.
if {$setup < 0 || $hold < 0} {
  puts "FLAT $mode $corner: FAIL"
  exit 1
}
