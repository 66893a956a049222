# The memories' clock pins, which are taken off the clock before the tree is built: {memory net ..}.
proc detach_memory_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach name [find_memories] {
    if {![string match fakeram* [[[$block findInst $name] getMaster] getName]]} continue
    set iterm [[$block findInst $name] findITerm clk]
    lappend detached $name [[$iterm getNet] getName]
    $iterm disconnect
  }
  return $detached
}

# Nets of the ungated tree below the clock port, each with the net that feeds its buffer: {net parent ..}. Gated
# branches are left out, since the memories run on the free clock.
proc ungated_tree_nets {root_net} {
  set parents [dict create $root_net ""]
  set nets [list $root_net]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL" || [dict exists $parents $next]} continue
        dict set parents $next $net
        lappend further $next
      }
    }
    set nets $further
  }
  return $parents
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Each memory gets a clock buffer of its own, fed from the net that feeds the nearest register leaf buffer, so that
# the memory is clocked with the registers around it. Hung on a leaf net itself, its clock pin (the largest load of
# the block) slowed the leaf's registers by 50 ps and broke the clock slew limit; a tree of its own clocked it far
# from the registers that feed it.
proc attach_memory_clocks {detached clock_port buffer_master} {
  if {![llength $detached]} return
  set block [ord::get_db_block]
  set unit [[ord::get_db] getDbuPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set parents [ungated_tree_nets [[$block findBTerm $clock_port] getNet]]
  set leaves {}
  dict for {net parent} $parents {
    if {$parent eq "" || ![clocks_registers $net]} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
  if {![llength $leaves]} { error "no register tree under $clock_port" }
  set index 0
  foreach {name net_name} $detached {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] - [$master getWidth]}]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
    set net [odb::dbNet_create $block "memory_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $parents $best]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "memory %s clocked by %s from %s, beside a register leaf %.1f um away" $name [$buffer getName] \
      [[dict get $parents $best] getName] [expr {$best_distance / double($unit)}]]
    incr index
  }
  global_connect
  detailed_placement
}

# Insertion delay to the register clock pins at each loaded corner: {corner {least mean most} ..} in ps. Macros and
# clock gates are left out, as the port budgets leave them out.
proc clock_figures {clock} {
  set figures {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set arrivals [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $corner [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  return $figures
}

# Writes the insertion delay and skew of each corner into the stage summary's file.
proc record_clock_figures {clock file} {
  set handle [open $file a]
  dict for {corner figures} [clock_figures $clock] {
    lassign $figures least mean most
    puts $handle [format "insertion_%s_ps %.1f" $corner $mean]
    puts $handle [format "skew_%s_ps %.1f" $corner [expr {$most - $least}]]
    puts [format "%s %s: insertion %.1f ps (%.1f to %.1f), skew %.1f ps" $clock $corner $mean $least $most [expr {$most - $least}]]
  }
  close $handle
}

# Builds the clock tree with the memories hung on it afterwards, then times the ports from the mean register arrival
# and repairs setup and hold at every loaded corner.
# Delays a clock port's tree by a chain of buffers at its root until its registers' mean arrival meets that of the
# reference clock at the slow corner. Used where a separate port's tree must line up with a deeper one.
proc balance_clock_to {clock reference buffer_master} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_mean [lindex [dict get [clock_figures $clock] SS] 1]
  set reference_mean [lindex [dict get [clock_figures $reference] SS] 1]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min([$box yMin], [[$block getCoreArea] yMax] - 2000)}]

  # The chain is put between the port and every load of its net, then lengthened one buffer at a time.
  set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set tail [odb::dbNet_create $block "${clock}_balanced"]
  $tail setSigType CLOCK
  foreach iterm $loads { $iterm disconnect; $iterm connect $tail }
  set count 0
  while {$clock_mean < $reference_mean - 10.0 && $count < 40} {
    set buffer [odb::dbInst_create $block $master "${clock}_balance_buffer_$count"]
    set net [odb::dbNet_create $block "${clock}_balance_$count"]
    $net setSigType CLOCK
    # Each buffer goes between the last one and the tail.
    set driver [$tail getFirstOutput]
    if {$driver ne "NULL"} {
      $driver disconnect
      $driver connect $net
      [$buffer findITerm A] connect $net
    } else {
      [$buffer findITerm A] connect $root
    }
    [$buffer findITerm Y] connect $tail
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set clock_mean [lindex [dict get [clock_figures $clock] SS] 1]
  }
  detailed_placement
  puts [format "%s delayed by %d buffers: mean arrival %.1f ps against %.1f ps of %s" $clock $count $clock_mean \
    $reference_mean $reference]
}

proc build_clock_tree {clock_port root buffers max_skew hold_margin {after_tree {}}} {
  global sdc_file signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # Clock wires are estimated on M5, which carries the tree's long runs, in place of the kit's averaged clock value.
  set_wire_rc -clock -layer M5

  set detached [detach_memory_clocks]
  # Sign-off holds register clock pins to 60 ps of slew at the typical corner; the same aim at the slow corner leaves
  # room for the routed wires.
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew -max_sink_slew 60
  attach_memory_clocks $detached $clock_port [lindex $buffers 1]
  set_propagated_clock [all_clocks]

  # Port budgets count from the mean clock arrival once the tree stands, so the constraints are read again.
  set ::clock_tree_built 1
  if {$after_tree ne ""} { uplevel #0 $after_tree }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
}
