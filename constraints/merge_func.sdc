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
# Every merge port is a register here and a register at the top (midpoint, south slice, register link), so each side
# of the hop gets half of the period.
set outside_share 0.5
set outside_delay [expr {$outside_share * $period}]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Camera tags and rows, north edge
set camera_inputs [get_ports {cam*_tag_valid cam*_tag_data[*] cam*_row_valid cam*_row_data[*]}]
set camera_outputs [get_ports {cam*_tag_credit cam*_row_grant}]
set_input_delay {*}$core_outside -max $outside_delay $camera_inputs
set_input_delay {*}$core_outside -min 0 $camera_inputs
set_output_delay {*}$core_outside -max $outside_delay $camera_outputs
set_output_delay {*}$core_outside -min 0 $camera_outputs

# Time
set time_inputs [get_ports {host_time[*] time_epoch[*]}]
set_input_delay {*}$core_outside -max $outside_delay $time_inputs
set_input_delay {*}$core_outside -min 0 $time_inputs

# AXI4 write master and descriptor stream, south edge
set host_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid desc_tready}]
set host_outputs [get_ports {m_axi_aw* m_axi_w* m_axi_bready desc_tdata[*] desc_tvalid}]
set host_outputs [delete_from_list $host_outputs [get_ports {m_axi_awready m_axi_wready}]]
set_input_delay {*}$core_outside -max $outside_delay $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $outside_delay $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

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
