set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit_dir/lef/fakeram_256x64.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }

read_def $::env(PICTURE_DEF)
# Supply nets are left out, since their straps would hide the cells.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
