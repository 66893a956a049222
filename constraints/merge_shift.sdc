# TESTER CLOCK
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Shift mode holds scan enable and test mode on at both test pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# LOADS AND DRIVERS
set data_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# Timing views are written from a copy without this line, since the clock's driver would count in every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SCAN PORTS
# The tester and the top's scan routing share the shift period like any boundary hop, half on each side.
set outside_share 0.5
set outside_delay [expr {$outside_share * $period}]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $outside_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# OTHER PORTS
set other_inputs [delete_from_list $data_inputs [get_ports {scan_in[*]}]]
set other_outputs [delete_from_list [all_outputs] [get_ports {scan_out[*]}]]
set_input_delay {*}$core_outside -max $outside_delay $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max $outside_delay $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs
