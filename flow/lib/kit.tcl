set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_site asap7sc7p5t
set kit_vts {LVT RVT SLVT}

# Liberty files of one corner (SS, TT or FF) for the given threshold flavors.
proc kit_liberty {corner vts} {
  global kit_lib_dir
  set files {}
  foreach vt $vts {
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Technology, cells and the memory macro. The memory has a typical view only, which stands in at every corner.
proc read_kit {corner} {
  global kit_dir kit_lib_dir kit_vts
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $kit_dir/lef/fakeram_256x64.lef
  foreach file [kit_liberty $corner $kit_vts] { read_liberty $file }
  read_liberty $kit_lib_dir/fakeram_256x64.lib
}

proc read_kit_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# Cells that no step may add: the kit's weakest drives, DFFHQx4 (no scan twin), scan flops and clock gates outside the
# scan swap and the RTL, and latches.
proc kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHL* DLL*}
}

# Share of SLVT cells among the standard cells; the specification allows 28% at each level.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

# Bars SLVT from further repairs once its share nears the limit.
proc hold_slvt_share {limit} {
  set share [slvt_share]
  puts [format "SLVT share %.1f%%" [expr {100 * $share}]]
  if {$share > $limit - 0.02} {
    set_dont_use {*_ASAP7_75t_SL}
    puts "SLVT barred from further repairs"
  }
}
