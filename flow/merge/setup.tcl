set design merge
set sdc_file constraints/merge_func.sdc

# FLOORPLAN
# Outline frozen after the first routed pass (um)
set die_area {0 0 120.096 144.72}
set core_area {1.08 1.08 119.016 143.64}

# PLACEMENT
set place_density 0.62

# TIMING REPAIR
# Setup and hold are repaired at the slow and fast corners together; the margin covers the difference between the
# estimated and the extracted wires.
set hold_margin 5
set slew_margin 10

# SCAN
set scan_domains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11}}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
