set top $::env(SYNTH_TOP)
set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set reports $::env(SYNTH_REPORTS)

# LIBRARIES
# Slow corner only. The cell libraries come first because the first Liberty sets the time unit (ps); the memory's view is in ns.
foreach vt $::env(SYNTH_VTS) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef -tech $kit_dir/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, so plain flops must be DFFHQN for the swap after the floorplan. Scan flops and clock gates come
# from the scan swap and from the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that sign-off's register mapping and the scan chains
# see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $reports/stages
report_results
report_cell_usage > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
write_netlist $::env(SYNTH_NETLIST)
