set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit_dir/lef/fakeram_256x64.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# CHANGE REGION
# Highlighting needs the GUI, so this script runs with -gui on an offscreen display and exits itself. The box holds
# the used spares and the gates whose pins moved, with a margin, the same for release 1.1's layout and for 1.2's.
proc read_words {path column} {
  set handle [open $path]
  set words {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match #* $line]} continue
    lappend words [lindex $line $column]
  }
  close $handle
  return [lsort -unique $words]
}
set spares [read_words $::env(PICTURE_SPARES) 0]
set moved {}
foreach cell [read_words $::env(PICTURE_PINS) 0] {
  if {$cell ni $spares} { lappend moved $cell }
}
set nets [read_words $::env(PICTURE_NETS) 0]

set block [ord::get_db_block]
set unit [[ord::get_db] getDbuPerMicron]
set box {}
foreach name [concat $spares $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no cell $name in $::env(PICTURE_DEF)" }
  set bounds [$inst getBBox]
  foreach {x y} [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] {
    if {![llength $box]} { set box [list $x $y $x $y] }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  }
}
set margin [expr {8.0 * $unit}]
lassign $box x1 y1 x2 y2
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {$value / double($unit)}
}]
puts "picture: change region [join $area { }] um"

foreach name $spares { select -type Inst -name $name -highlight 2 }
foreach name $moved { select -type Inst -name $name -highlight 0 }
foreach name $nets {
  if {[$block findNet $name] ne "NULL"} { select -type Net -name $name -highlight 3 }
}
save_image -area $area -resolution 0.04 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE_PNG)
exit
