source [file join [file dirname [info script]] .. lib stage.tcl]

# SCRATCH SESSION
# Read from the DEF: every net outside the change becomes special, with its shapes as special wires, so that the
# router treats it as fixed metal. Only the change's nets are routed, on the layers given.
read_kit SS
read_partition_views SS
read_def $build_dir/eco12_edit.def
set block [ord::get_db_block]

set change {}
set handle [open $build_dir/eco12_nets.txt]
foreach line [split [string trim [read $handle]] \n] { dict set change {*}$line }
close $handle

set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $change $name]} {
    if {$wire ne "NULL" && [dict get $change $name] eq "route"} { odb::dbWire_destroy $wire }
    continue
  }
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO12: $held nets held with $shapes shapes, [dict size $change] nets to route"

# ROUTING
# M1 to M5 only: every change net's old wiring lies there, so M6 and above stay as release 1.1 made them. A net that
# only gains pins is routed on from its old wiring. One that lost a pin, and every new net, is laid again whole, so
# that no wire is left on a freed pin.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_report_file $build_dir/eco12_route_congestion.rpt -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build_dir/eco12_route_drc.rpt -verbose 1
write_def $build_dir/eco12_route.def

set handle [open $build_dir/eco12_route_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers > 0} { error "ECO12: the router left $markers markers" }
