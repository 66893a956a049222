name,figure,value
camera,bench_cycles,15116
camera,bench_line_latency_cycles,13
camera,bench_link_stall_cycles,0
camera,bench_write_beats_per_kcycle,1000
camera,cell_area_um2,2073.64
camera,core_area_um2,9915.33
camera,die_area_um2,10378.2
camera,excepted_endpoints,0
camera,exceptions,4
camera,hold_slack_ns,0.006868
camera,period_ns,0.943
camera,power_mw,42.3623
camera,setup_slack_ns,0.084989
camera,synth_cells,9085
camera,timed_endpoints,15250
camera,wire_length_um,116822
hymettus,bench_cycles,15116
hymettus,bench_line_latency_cycles,13
hymettus,bench_link_stall_cycles,0
hymettus,bench_write_beats_per_kcycle,1000
hymettus,cell_area_um2,3171.49
hymettus,core_area_um2,108436
hymettus,die_area_um2,109949
hymettus,excepted_endpoints,808
hymettus,exceptions,16
hymettus,hold_slack_ns,0.016769
hymettus,max_delays_ns,0.943
hymettus,period_ns,0.943
hymettus,power_mw,212.121
hymettus,setup_slack_ns,0.045573
hymettus,synth_cells,8150
hymettus,timed_endpoints,16650
hymettus,wire_length_um,563300
merge,bench_cycles,15116
merge,bench_line_latency_cycles,13
merge,bench_link_stall_cycles,0
merge,bench_write_beats_per_kcycle,1000
merge,cell_area_um2,5657.21
merge,core_area_um2,16813
merge,die_area_um2,17380.3
merge,excepted_endpoints,0
merge,exceptions,4
merge,hold_slack_ns,0.006386
merge,period_ns,0.943
merge,power_mw,35.791
merge,setup_slack_ns,0.024904
merge,synth_cells,24567
merge,timed_endpoints,38226
merge,wire_length_um,245239
