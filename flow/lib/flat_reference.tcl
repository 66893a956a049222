# Names the top's port reference registers for flat timing: the registers that the top's SDC picks with the partitions
# as macros, as at sign-off of the top.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set build $::env(FLAT_BUILD)
source [file join [file dirname [info script]] kit.tcl]

# TOP WITH PARTITION VIEWS
read_kit $corner
foreach partition {camera merge} {
  read_lef $build/$partition/$partition.lef
  read_liberty $build/$partition/${partition}_$corner.lib
}
read_verilog $build/hymettus/final.v
link_design hymettus
read_spef $build/hymettus/final.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source constraints/hymettus_$mode.sdc
set_propagated_clock [all_clocks]

# REFERENCE PINS
set out [open $::env(FLAT_REFERENCE) w]
foreach clock {core_clk cfg_clk ts_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "no reference register for $clock" }
  set name [get_full_name [lindex $words $at+1]]
  puts $out [list set ::port_reference($clock) $name]
  puts [format "REFERENCE %s %s %s" $mode $clock $name]
}
close $out
