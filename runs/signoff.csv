name,figure,value
camera,bench_cycles,15118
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
camera,power_mw,42.3622
camera,setup_slack_ns,0.084989
camera,synth_cells,9085
camera,timed_endpoints,15250
camera,wire_length_um,116822
camera_1_1,bench_binned_line_latency_cycles,13
camera_1_1,bench_binned_lines_dropped,0
camera_1_1,bench_binned_link_stall_cycles,0
camera_1_1,bench_binned_write_beats_per_kcycle,831
camera_1_1,bench_cycles,15116
camera_1_1,bench_line_latency_cycles,13
camera_1_1,bench_link_stall_cycles,0
camera_1_1,bench_window_line_latency_cycles,13
camera_1_1,bench_window_link_stall_cycles,0
camera_1_1,bench_window_write_beats_per_kcycle,1000
camera_1_1,bench_write_beats_per_kcycle,1000
camera_1_1,cell_area_um2,2246.46
camera_1_1,core_area_um2,9915.33
camera_1_1,die_area_um2,10378.2
camera_1_1,excepted_endpoints,0
camera_1_1,exceptions,4
camera_1_1,hold_slack_ns,0.004598
camera_1_1,period_ns,0.943
camera_1_1,power_mw,42.4456
camera_1_1,setup_slack_ns,0.063936
camera_1_1,synth_cells,9640
camera_1_1,timed_endpoints,15528
camera_1_1,wire_length_um,120483
camera_fast,bench_cycles,15118
camera_fast,bench_line_latency_cycles,13
camera_fast,bench_link_stall_cycles,0
camera_fast,bench_write_beats_per_kcycle,1000
camera_fast,cell_area_um2,2070.33
camera_fast,core_area_um2,9915.33
camera_fast,die_area_um2,10378.2
camera_fast,excepted_endpoints,0
camera_fast,exceptions,4
camera_fast,hold_slack_ns,0.00458
camera_fast,period_ns,0.869
camera_fast,setup_slack_ns,0.076603
camera_fast,synth_cells,8914
camera_fast,timed_endpoints,15250
camera_fast,wire_length_um,118601
camera_final,bench_binned_line_latency_cycles,13
camera_final,bench_binned_lines_dropped,0
camera_final,bench_binned_link_stall_cycles,0
camera_final,bench_binned_write_beats_per_kcycle,832
camera_final,bench_cycles,15118
camera_final,bench_line_latency_cycles,13
camera_final,bench_link_stall_cycles,0
camera_final,bench_window_line_latency_cycles,13
camera_final,bench_window_link_stall_cycles,0
camera_final,bench_window_write_beats_per_kcycle,1000
camera_final,bench_write_beats_per_kcycle,1000
camera_final,cell_area_um2,2246.46
camera_final,core_area_um2,9915.33
camera_final,die_area_um2,10378.2
camera_final,excepted_endpoints,0
camera_final,exceptions,4
camera_final,hold_slack_ns,0.004598
camera_final,period_ns,0.943
camera_final,power_mw,42.4454
camera_final,setup_slack_ns,0.063936
camera_final,synth_cells,9640
camera_final,timed_endpoints,15528
camera_final,wire_length_um,120483
hymettus,bench_cycles,15118
hymettus,bench_line_latency_cycles,13
hymettus,bench_link_stall_cycles,0
hymettus,bench_write_beats_per_kcycle,1000
hymettus,cell_area_um2,3023.02
hymettus,core_area_um2,108436
hymettus,die_area_um2,109949
hymettus,excepted_endpoints,808
hymettus,exceptions,16
hymettus,hold_slack_ns,0.015487
hymettus,max_delays_ns,0.943
hymettus,period_ns,0.943
hymettus,power_mw,212.354
hymettus,setup_slack_ns,0.030991
hymettus,synth_cells,8150
hymettus,timed_endpoints,16650
hymettus,wire_length_um,522508
hymettus_1_1,bench_binned_line_latency_cycles,13
hymettus_1_1,bench_binned_lines_dropped,0
hymettus_1_1,bench_binned_link_stall_cycles,0
hymettus_1_1,bench_binned_write_beats_per_kcycle,831
hymettus_1_1,bench_cycles,15116
hymettus_1_1,bench_line_latency_cycles,13
hymettus_1_1,bench_link_stall_cycles,0
hymettus_1_1,bench_window_line_latency_cycles,13
hymettus_1_1,bench_window_link_stall_cycles,0
hymettus_1_1,bench_window_write_beats_per_kcycle,1000
hymettus_1_1,bench_write_beats_per_kcycle,1000
hymettus_1_1,cell_area_um2,2867.87
hymettus_1_1,core_area_um2,108436
hymettus_1_1,die_area_um2,109949
hymettus_1_1,excepted_endpoints,808
hymettus_1_1,exceptions,16
hymettus_1_1,hold_slack_ns,0.015589
hymettus_1_1,max_delays_ns,0.943
hymettus_1_1,period_ns,0.943
hymettus_1_1,power_mw,212.23
hymettus_1_1,setup_slack_ns,0.038181
hymettus_1_1,synth_cells,8284
hymettus_1_1,timed_endpoints,16778
hymettus_1_1,wire_length_um,547675
hymettus_1_2,bench_binned_line_latency_cycles,13
hymettus_1_2,bench_binned_lines_dropped,0
hymettus_1_2,bench_binned_link_stall_cycles,0
hymettus_1_2,bench_binned_write_beats_per_kcycle,831
hymettus_1_2,bench_cycles,15116
hymettus_1_2,bench_line_latency_cycles,13
hymettus_1_2,bench_link_stall_cycles,0
hymettus_1_2,bench_window_line_latency_cycles,13
hymettus_1_2,bench_window_link_stall_cycles,0
hymettus_1_2,bench_window_write_beats_per_kcycle,1000
hymettus_1_2,bench_write_beats_per_kcycle,1000
hymettus_1_2,cell_area_um2,2867.87
hymettus_1_2,core_area_um2,108436
hymettus_1_2,die_area_um2,109949
hymettus_1_2,excepted_endpoints,808
hymettus_1_2,exceptions,16
hymettus_1_2,hold_slack_ns,0.009277
hymettus_1_2,max_delays_ns,0.943
hymettus_1_2,period_ns,0.943
hymettus_1_2,power_mw,212.232
hymettus_1_2,setup_slack_ns,0.038445
hymettus_1_2,synth_cells,8324
hymettus_1_2,timed_endpoints,16780
hymettus_1_2,wire_length_um,548202
hymettus_fast,bench_cycles,15118
hymettus_fast,bench_line_latency_cycles,13
hymettus_fast,bench_link_stall_cycles,0
hymettus_fast,bench_write_beats_per_kcycle,1000
hymettus_fast,cell_area_um2,2948.29
hymettus_fast,core_area_um2,108436
hymettus_fast,die_area_um2,109949
hymettus_fast,excepted_endpoints,808
hymettus_fast,exceptions,16
hymettus_fast,hold_slack_ns,0.014053
hymettus_fast,max_delays_ns,0.869
hymettus_fast,period_ns,0.869
hymettus_fast,setup_slack_ns,0.053274
hymettus_fast,synth_cells,8134
hymettus_fast,timed_endpoints,16650
hymettus_fast,wire_length_um,540742
hymettus_final,bench_binned_line_latency_cycles,13
hymettus_final,bench_binned_lines_dropped,0
hymettus_final,bench_binned_link_stall_cycles,0
hymettus_final,bench_binned_write_beats_per_kcycle,832
hymettus_final,bench_cycles,15118
hymettus_final,bench_line_latency_cycles,13
hymettus_final,bench_link_stall_cycles,0
hymettus_final,bench_window_line_latency_cycles,13
hymettus_final,bench_window_link_stall_cycles,0
hymettus_final,bench_window_write_beats_per_kcycle,1000
hymettus_final,bench_write_beats_per_kcycle,1000
hymettus_final,cell_area_um2,2940.95
hymettus_final,core_area_um2,108436
hymettus_final,die_area_um2,109949
hymettus_final,excepted_endpoints,808
hymettus_final,exceptions,16
hymettus_final,hold_slack_ns,0.016977
hymettus_final,max_delays_ns,0.943
hymettus_final,period_ns,0.943
hymettus_final,power_mw,212.718
hymettus_final,setup_slack_ns,0.088421
hymettus_final,synth_cells,8324
hymettus_final,timed_endpoints,16782
hymettus_final,wire_length_um,529681
merge,bench_cycles,15118
merge,bench_line_latency_cycles,13
merge,bench_link_stall_cycles,0
merge,bench_write_beats_per_kcycle,1000
merge,cell_area_um2,5438.78
merge,core_area_um2,16813
merge,die_area_um2,17380.3
merge,excepted_endpoints,0
merge,exceptions,4
merge,hold_slack_ns,0.003937
merge,period_ns,0.943
merge,power_mw,36.1358
merge,setup_slack_ns,0.03322
merge,synth_cells,25222
merge,timed_endpoints,35270
merge,wire_length_um,243054
merge_1_1,bench_binned_line_latency_cycles,13
merge_1_1,bench_binned_lines_dropped,0
merge_1_1,bench_binned_link_stall_cycles,0
merge_1_1,bench_binned_write_beats_per_kcycle,831
merge_1_1,bench_cycles,15116
merge_1_1,bench_line_latency_cycles,13
merge_1_1,bench_link_stall_cycles,0
merge_1_1,bench_window_line_latency_cycles,13
merge_1_1,bench_window_link_stall_cycles,0
merge_1_1,bench_window_write_beats_per_kcycle,1000
merge_1_1,bench_write_beats_per_kcycle,1000
merge_1_1,cell_area_um2,5657.21
merge_1_1,core_area_um2,16813
merge_1_1,die_area_um2,17380.3
merge_1_1,excepted_endpoints,0
merge_1_1,exceptions,4
merge_1_1,hold_slack_ns,0.006386
merge_1_1,period_ns,0.943
merge_1_1,power_mw,35.791
merge_1_1,setup_slack_ns,0.024904
merge_1_1,synth_cells,24567
merge_1_1,timed_endpoints,38226
merge_1_1,wire_length_um,245239
merge_fast,bench_cycles,15118
merge_fast,bench_line_latency_cycles,13
merge_fast,bench_link_stall_cycles,0
merge_fast,bench_write_beats_per_kcycle,1000
merge_fast,cell_area_um2,5573.69
merge_fast,core_area_um2,16813
merge_fast,die_area_um2,17380.3
merge_fast,excepted_endpoints,0
merge_fast,exceptions,4
merge_fast,hold_slack_ns,0.00426
merge_fast,period_ns,0.869
merge_fast,setup_slack_ns,0.023497
merge_fast,synth_cells,25931
merge_fast,timed_endpoints,35942
merge_fast,wire_length_um,244254
merge_final,bench_binned_line_latency_cycles,13
merge_final,bench_binned_lines_dropped,0
merge_final,bench_binned_link_stall_cycles,0
merge_final,bench_binned_write_beats_per_kcycle,832
merge_final,bench_cycles,15118
merge_final,bench_line_latency_cycles,13
merge_final,bench_link_stall_cycles,0
merge_final,bench_window_line_latency_cycles,13
merge_final,bench_window_link_stall_cycles,0
merge_final,bench_window_write_beats_per_kcycle,1000
merge_final,bench_write_beats_per_kcycle,1000
merge_final,cell_area_um2,5438.78
merge_final,core_area_um2,16813
merge_final,die_area_um2,17380.3
merge_final,excepted_endpoints,0
merge_final,exceptions,4
merge_final,hold_slack_ns,0.003937
merge_final,period_ns,0.943
merge_final,power_mw,36.1358
merge_final,setup_slack_ns,0.03322
merge_final,synth_cells,25222
merge_final,timed_endpoints,35270
merge_final,wire_length_um,243054
