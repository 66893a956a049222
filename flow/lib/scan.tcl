# Replaces every DFFHQN flop by the SDFH scan flop of the same drive and threshold, with SE on the scan enable port.
# SDFH has only QN, like DFFHQN, so the data path keeps its polarity; SI is joined when the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan flops swapped: $swapped"
}

# The clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# First stage of a two-flop synchronizer, which must never end a chain.
proc synchronizer_first_stage {inst} {
  string match {*_sync.stage1*} [$inst getName]
}

# Scan flops of one clock domain in a serpentine over bands of rows, so that consecutive flops of a chain lie close.
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Stitches the scan flops of each clock domain into chains cut from its serpentine, each from scan_in[bit] to
# scan_out[bit]. Chains alternate QN to SI, so their data inverts at every flop. domains: {clock_port {bits ..} ..}.
proc stitch_scan_chains {domains max_length} {
  set block [ord::get_db_block]
  set unit [[ord::get_db] getDbuPerMicron]
  set band [expr {round(10.0 * $unit)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
  dict for {root insts} $flops {
    if {![dict exists $domains $root]} { error "scan flops on clock '$root' have no chain" }
  }
  dict for {root bits} $domains {
    set ordered [serpentine_order [expr {[dict exists $flops $root] ? [dict get $flops $root] : {}}] $band]
    set count [llength $ordered]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set members [lrange $ordered $first $last]
      if {[llength $members] > $max_length} { puts "SCAN: chain $chain of $root has [llength $members] flops, over $max_length" }
      while {[llength $members] > 1 && [synchronizer_first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }
      set bit [lindex $bits $chain]
      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
      }
      foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [scan_output_net $inst]
      }
      set port [$block findBTerm "scan_out\[$bit\]"]
      set tied [$port getNet]
      $port disconnect
      $port connect $previous
      remove_idle_tie $tied
      puts "chain $bit on $root: [llength $members] flops"
    }
  }
}

# The QN net of a flop, made if QN drives nothing yet.
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# The tie cell that held a scan output low goes once nothing else reads its net.
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr readers }
  }
  if {$readers || [llength [$net getBTerms]]} return
  foreach inst $ties {
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# Walks every chain from its scan_in port along SI and QN, through buffers and inverters, and returns {bit length ..};
# a chain that does not reach its scan_out port is an error.
proc trace_scan_chains {bits} {
  set block [ord::get_db_block]
  set lengths {}
  foreach bit $bits {
    set port "scan_out\[$bit\]"
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    while 1 {
      lassign [next_scan_stop $net $port] kind stop
      if {$kind eq "port"} break
      if {$kind eq ""} { error "chain $bit stops after $length flops at net [$net getName]" }
      incr length
      set net [[$stop findITerm QN] getNet]
    }
    lappend lengths $bit $length
  }
  return $lengths
}

# The scan input or the scan_out port that a net reaches through buffers and inverters: {flop INST}, {port NAME} or {}.
proc next_scan_stop {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [list port $port] } }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  return {}
}
