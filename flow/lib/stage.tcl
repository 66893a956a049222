set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

set level $::env(LEVEL)
set build_dir build/$level
source $flow_dir/$level/setup.tcl

# Design as synthesized, with the level's functional constraints, at the slow corner.
proc open_netlist {} {
  global level build_dir design sdc_file
  read_kit SS
  read_partition_views SS
  read_verilog $build_dir/synth.v
  link_design $design
  read_sdc $sdc_file
  read_kit_parasitics
  kit_dont_use
}

# A saved stage of this level at one corner, or at several (setup and hold are then repaired at all of them).
proc open_stage {stage {corners SS}} {
  global build_dir sdc_file
  if {[llength $corners] == 1} {
    read_kit $corners
    read_partition_views $corners
  } else {
    read_kit_corners $corners
  }
  read_db $build_dir/$stage.odb
  # Behind a tree the port budgets count from the mean register arrival, which the constraints read only when told.
  if {$stage ni {floorplan place}} { set ::clock_tree_built 1 }
  read_sdc $sdc_file
  if {$stage ni {floorplan place}} { set_propagated_clock [all_clocks] }
  read_kit_parasitics
  kit_dont_use
}

# Partition views for the top; the partitions read none.
proc read_partition_views {corner} {
  global partitions
  if {![info exists partitions]} return
  foreach partition $partitions {
    read_lef build/$partition/$partition.lef
    read_liberty build/$partition/${partition}_$corner.lib
  }
}

# Cells and views of several corners, each Liberty under its own corner.
proc read_kit_corners {corners} {
  global kit_dir kit_lib_dir kit_vts partitions
  define_corners {*}$corners
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  read_lef $kit_dir/lef/fakeram_256x64.lef
  if {[info exists partitions]} {
    foreach partition $partitions { read_lef build/$partition/$partition.lef }
  }
  foreach corner $corners {
    foreach file [kit_liberty $corner $kit_vts] { read_liberty -corner $corner $file }
    read_liberty -corner $corner $kit_lib_dir/fakeram_256x64.lib
    if {[info exists partitions]} {
      foreach partition $partitions { read_liberty -corner $corner build/$partition/${partition}_$corner.lib }
    }
  }
}

# Rows of each threshold flavor take fillers of their own.
proc place_fillers {} {
  set fillers {}
  foreach flavor {R L SL} { lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor }
  filler_placement $fillers
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Timing at the slow corner, area and cell counts of a stage.
proc report_stage {stage {estimate 1}} {
  global build_dir
  set report $build_dir/$stage.rpt
  if {$estimate} { estimate_parasitics -placement }
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_units $build_dir/$stage.units
  set summary [stage_summary]
  set handle [open $build_dir/$stage.summary w]
  dict for {key value} $summary { puts $handle "$key $value" }
  close $handle
  dict for {key value} $summary { puts "$stage $key $value" }
}

# Figures of a stage: cells, flops, areas, utilization by the specification's rule (cells and taps over the core less
# macros, fill left out).
proc stage_summary {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set unit [[$block getDataBase] getDbuPerMicron]
  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
    set cell_area [expr {$cell_area + $area}]
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  dict set summary die_um [format "%.2f x %.2f" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
  dict set summary core_um [format "%.2f x %.2f" [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]
  dict set summary cells $cells
  dict set summary flops $flops
  dict set summary cell_area_um2 [format %.1f $cell_area]
  dict set summary macro_area_um2 [format %.1f $macro_area]
  dict set summary utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]
  dict set summary slvt_pct [format %.1f [expr {100 * [slvt_share]}]]
  dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
  dict set summary setup_tns_ps [format %.1f [total_negative_slack -max]]
  return $summary
}

# Worst setup slack by unit (the endpoint's first level of hierarchy, or its port), for the owners of the RTL.
proc report_units {file} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "ports"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit]} {
      dict set worst $unit [list $slack 0 [get_full_name [get_property $path startpoint]] $endpoint]
    }
    if {$slack < 0} { dict set worst $unit [lreplace [dict get $worst $unit] 1 1 [expr {[lindex [dict get $worst $unit] 1] + 1}]] }
  }
  set handle [open $file w]
  puts $handle [format "%-40s %10s %8s  %s" unit slack_ps failing "worst path"]
  foreach {unit figures} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $figures slack failing start end
    puts $handle [format "%-40s %10.1f %8d  %s -> %s" $unit $slack $failing $start $end]
  }
  close $handle
}
