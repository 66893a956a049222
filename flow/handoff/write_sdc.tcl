set started [clock milliseconds]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set build $::env(HANDOFF_BUILD)
set handoff_sdc $::env(HANDOFF_SDC)
set slacks_file $::env(HANDOFF_SLACKS)
# HANDOFF_STEP is write (the project's constraints, then the hand-off SDC) or read (the hand-off SDC alone).
set step $::env(HANDOFF_STEP)
source [file join [file dirname [info script]] .. lib kit.tcl]

# LIBRARIES
foreach file [kit_liberty $corner $kit_vts] { read_liberty $file }
read_liberty $kit_lib_dir/fakeram_256x64.lib
if {$level eq "hymettus"} {
  read_liberty $build/camera/camera_$corner.lib
  read_liberty $build/merge/merge_$corner.lib
}

# NETLIST AND PARASITICS
read_verilog $build/$level/final.v
link_design $level
read_spef $build/$level/final.spef

# CONSTRAINTS
if {$step eq "write"} {
  # Each port delay of the project's constraints is logged with its clock and reference pin, so that the comparison
  # can find them again in the hand-off SDC. The values are only known once the helper has run in this session.
  set delays [open $::env(HANDOFF_DELAYS) w]
  proc get_pins_or_objects {pattern} {
    expr {[sta::is_object_list $pattern Pin] ? $pattern : [get_pins $pattern]}
  }
  proc get_ports_or_objects {pattern} {
    expr {[sta::is_object_list $pattern Port] ? $pattern : [get_ports $pattern]}
  }
  proc log_port_delay {command operation} {
    set words [lassign $command name]
    set clock none
    set reference none
    set side both
    for {set index 0} {$index < [llength $words] - 1} {incr index} {
      switch -- [lindex $words $index] {
        -clock { set clock [get_name [get_clocks [lindex $words [incr index]]]] }
        -reference_pin { set reference [get_full_name [lindex [get_pins_or_objects [lindex $words [incr index]]] 0]] }
        -max - -min { set side [string range [lindex $words $index] 1 end] }
      }
    }
    foreach port [get_ports_or_objects [lindex $words end]] {
      puts $::delays [join [list [get_full_name $port] $name $side $clock $reference] "\t"]
    }
  }
  trace add execution set_input_delay enter log_port_delay
  trace add execution set_output_delay enter log_port_delay

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  source constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
  close $delays
} elseif {$step eq "read"} {
  read_sdc $handoff_sdc
  # The written SDC is expected to carry set_propagated_clock. A clock that still comes back ideal is propagated here
  # and named in the log, so that the comparison is made on the routed tree in both sessions.
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      puts "HANDOFF ideal clock in $handoff_sdc: [get_name $clock]"
      set_propagated_clock $clock
    }
  }
} else {
  error "HANDOFF_STEP must be write or read, not $step"
}

# PORT SLACKS
# One line a port: name, direction, and the worst setup and hold slack in ps of the timed paths from an input or to an
# output, or none where no path is timed. The pin slack property is not used, because it gives a number even at a port
# without loads or held constant.
proc worst_slack_at {port side} {
  set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
}

set lines {}
foreach name [lsort -dictionary -unique [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  set port [get_ports $name]
  lappend lines [join [list $name [get_property $port direction] [worst_slack_at $port max] [worst_slack_at $port min]] "\t"]
}
set stream [open $slacks_file w]
puts $stream "# port\tdirection\tsetup\thold ($level $mode $corner $step)"
puts $stream [join $lines "\n"]
close $stream

# HAND-OFF SDC
if {$step eq "write"} {
  write_sdc -no_timestamp -digits 6 $handoff_sdc
}
puts [format "HANDOFF %s %s %s %s: %d ports, %.0f s" $level $mode $corner $step [llength $lines] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
