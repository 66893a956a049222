# TESTER CLOCKS
# The tester drives every clock port at 10 ns; cfg_clk is then a clock of its own and not divided.
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
create_clock -name ts_clk -period $period [get_ports ts_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds scan enable and test mode on at both test pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# HOST TIME CROSSING
# Chains never mix clock domains, so ts_clk stays asynchronous to the other two in shift as well. Paths from the
# functional crossings keep the bound of functional mode, one core period, and no hold check.
set core_period 943
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ts_clk] \
  -to [get_clocks {core_clk cfg_clk}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {core_clk cfg_clk}] \
  -to [get_clocks ts_clk]
# Hold is meaningless between unrelated clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks ts_clk]

# ASYNCHRONOUS INPUTS
# Resets and encoder pins enter two-flop synchronizers only. Their delay is bounded to one core period and they get
# no hold check.
set async_inputs [get_ports {core_rst_n ts_rst_n encoder_a encoder_b encoder_index}]
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
# The synchronizer first stage takes any arrival, so there is no hold to meet.
set_false_path -hold -from $async_inputs

# SCAN PORTS
# Chain map: bits 0 to 39 core_clk, 40 cfg_clk, 41 ts_clk. The tester and the scan routing get half of the period.
set outside_delay [expr {0.5 * $period}]
source /opt/signoff/sdc.tcl
# Budgets count from the clock arrival at the top's own register nearest the mean arrival of the top's registers, the
# partitions being macros. Flat timing sees the partitions' registers too, so it names those registers in
# port_reference before it reads this file.
proc outside_of {clock} {
  if {[info exists ::port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}
set core_outside [outside_of core_clk]
set cfg_outside [outside_of cfg_clk]
set ts_outside [outside_of ts_clk]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[40] scan_in[41]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[40] scan_out[41]}]]
set_input_delay {*}$core_outside -max $outside_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $outside_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max $outside_delay [get_ports {scan_in[40]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$cfg_outside -max $outside_delay [get_ports {scan_out[40]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[40]}]
set_input_delay {*}$ts_outside -max $outside_delay [get_ports {scan_in[41]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$ts_outside -max $outside_delay [get_ports {scan_out[41]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[41]}]

# OTHER PORTS
set clock_ports [get_ports {core_clk cfg_clk ts_clk}]
set other_inputs [delete_from_list [all_inputs] [get_ports {scan_in[*]}]]
set other_inputs [delete_from_list $other_inputs $clock_ports]
set other_inputs [delete_from_list $other_inputs $async_inputs]
set other_outputs [delete_from_list [all_outputs] [get_ports {scan_out[*]}]]
set_input_delay {*}$core_outside -max $outside_delay $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max $outside_delay $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs
