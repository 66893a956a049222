# CORE CLOCK
set period 943
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode holds scan shift off at both test pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# BOUNDARY BUDGETS
# Every camera port is a register here and a register at the top (link slice, midpoint, register link), so each side
# of the hop gets half of the period.
set outside_share 0.5
set outside_delay [expr {$outside_share * $period}]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Link ingress, south edge
set link_inputs [get_ports {link_tdata[*] link_tkeep[*] link_tuser link_tlast link_tvalid}]
set_input_delay {*}$core_outside -max $outside_delay $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max $outside_delay [get_ports link_tready]
set_output_delay {*}$core_outside -min 0 [get_ports link_tready]

# Time and encoder count
set time_inputs [get_ports {host_time[*] time_valid time_epoch[*] encoder_count[*]}]
set_input_delay {*}$core_outside -max $outside_delay $time_inputs
set_input_delay {*}$core_outside -min 0 $time_inputs

# Tags and rows to the merge
set merge_outputs [get_ports {tag_valid tag_data[*] row_valid row_data[*]}]
set merge_inputs [get_ports {tag_credit row_grant}]
set_output_delay {*}$core_outside -max $outside_delay $merge_outputs
set_output_delay {*}$core_outside -min 0 $merge_outputs
set_input_delay {*}$core_outside -max $outside_delay $merge_inputs
set_input_delay {*}$core_outside -min 0 $merge_inputs

# Register link and interrupt
set register_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rvalid reg_rdata[*] interrupt}]
set_input_delay {*}$core_outside -max $outside_delay $register_inputs
set_input_delay {*}$core_outside -min 0 $register_inputs
set_output_delay {*}$core_outside -max $outside_delay $register_outputs
set_output_delay {*}$core_outside -min 0 $register_outputs

# Reset and test
set test_inputs [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -max $outside_delay $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
# Scan data carries nothing in this mode, but the timer still traces it through SI, so it takes only a tenth of the
# period outside.
set scan_delay [expr {0.1 * $period}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
