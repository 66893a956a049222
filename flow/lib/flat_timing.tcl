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
# Port budgets count from the top's reference registers, named by flat_reference.tcl.
source $::env(FLAT_REFERENCE)
foreach clock [array names ::port_reference] {
  puts [format "FLAT %s %s reference %s %s" $mode $corner $clock $::port_reference($clock)]
}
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

# CONFIGURATION CLOCK AND AXI4-LITE
# Paths on cfg_clk alone and those through the AXI4-Lite ports lose twice the core clock's share when the period
# shrinks, so they are reported apart.
proc worst_of {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} { error "no $delay path $args" }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}
set lite_inputs [delete_from_list [get_ports s_axil_*] [all_outputs]]
set lite_outputs [concat [delete_from_list [get_ports s_axil_*] [all_inputs]] [get_ports irq]]
report_checks -path_delay max -from [get_clocks cfg_clk] -to [get_clocks cfg_clk] -digits 1
report_checks -path_delay max -from $lite_inputs -digits 1
report_checks -path_delay max -to $lite_outputs -digits 1
foreach {name args} [list cfg_clk_only [list -from [get_clocks cfg_clk] -to [get_clocks cfg_clk]] \
    axi4_lite_inputs [list -from $lite_inputs] axi4_lite_outputs [list -to $lite_outputs]] {
  puts [format "FLAT %s %s %s setup %s hold %s" $mode $corner $name [worst_of max {*}$args] [worst_of min {*}$args]]
}
report_check_types -max_slew -max_capacitance -violators

# A negative slack anywhere fails the run.
if {$setup < 0 || $hold < 0} {
  puts "FLAT $mode $corner: FAIL"
  exit 1
}
