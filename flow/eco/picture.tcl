set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit_dir/lef/fakeram_256x64.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# ECO REGION
# Highlighting needs the GUI, so this script runs with -gui on an offscreen display and exits itself.
# The box of the ECO's own cells with a margin; the copied cones and new registers in one colour, spares in another.
set block [ord::get_db_block]
set unit [[ord::get_db] getDbuPerMicron]
set box {}
foreach inst [$block getInsts] {
  if {![string match eco11_* [$inst getName]] && ![string match *index_count* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {![llength $box]} { set box [list $x $y $x $y]; continue }
  lassign $box x1 y1 x2 y2
  set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}
if {![llength $box]} { error "picture: no ECO cell in $::env(PICTURE_DEF)" }
set margin [expr {15.0 * $unit}]
lassign $box x1 y1 x2 y2
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {$value / double($unit)}
}]
puts "picture: ECO region [join $area { }] um"

select -type Inst -name eco11_* -highlight 0
select -type Inst -name *index_count* -highlight 0
select -type Inst -name spare_* -highlight 2
save_image -area $area -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE_PNG)
exit
