set design hymettus
set sdc_file constraints/hymettus_func.sdc
set partitions {camera merge}

# FLOORPLAN
# Outline frozen after the first routed pass (um)
set die_area {0 0 466.992 235.44}
set core_area {1.08 1.08 465.912 234.36}
set south_band 20.0             ;# link and host pin slices
set channel 10.0
set end_margin 10.0
set pin_escape 12.0             ;# thin strip above the partition row

# PLACEMENT
set place_density 0.55

# TIMING REPAIR
set hold_margin 5
# Global-route wires read slews low: the top's scan-enable tree came out 3.5% over the limit after detailed routing
# with a margin of 10%.
set slew_margin 25
# The routed top is repaired once more on extracted wires. Its views time a camera's outputs about 20 ps earlier than
# flat timing of the same netlists does (camera 2 to its midpoint: +19.3 ps at the top, -0.6 ps flat, layout 5), and
# hold inside a partition reads a few ps worse flat than alone, so the top keeps these margins over its views.
set eco_setup_margin 30
set eco_hold_margin 12

# SCAN
# The top's own chains by the chain map: 36 to 39 core_clk, 40 cfg_clk, 41 ts_clk.
set scan_domains {core_clk {36 37 38 39} cfg_clk {40} ts_clk {41}}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
