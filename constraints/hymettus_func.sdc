# CORE CLOCK
set core_period 943
create_clock -name core_clk -period $core_period [get_ports core_clk]

# CONFIGURATION CLOCK
# cfg_clk comes from the chip's clock generator on its own port as core_clk divided by two, with rising edges together.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

# TIMESTAMP CLOCK
set ts_period 4000
create_clock -name ts_clk -period $ts_period [get_ports ts_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT SKEW BETWEEN CORE AND CFG
# Integration keeps the two clock ports within 20 ps of each other at every corner. A source latency would replace the
# latency measured on the generated clock, so the skew is added to the uncertainty between the two clocks, both ways.
set port_skew 20
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# MODE
# Functional mode holds scan shift off at both test pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# HOST TIME CROSSING
# ts_clk is asynchronous to core_clk and cfg_clk. Host time crosses as a registered Gray count with time_valid beside it, and
# the load value is held until its request toggle is acknowledged, each through two-flop synchronizers. A crossing therefore
# needs only its delay bounded, to one period of the faster clock, and has no hold check.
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

# PORT BUDGETS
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

# Camera links, south edge
set link_inputs [get_ports {link*_tdata[*] link*_tkeep[*] link*_tuser link*_tlast link*_tvalid}]
set_input_delay {*}$core_outside -max 380 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 380 [get_ports {link*_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {link*_tready}]

# AXI4 write master, south edge
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_aw* m_axi_w* m_axi_bready}]
set axi_outputs [delete_from_list $axi_outputs [get_ports {m_axi_awready m_axi_wready}]]
set_input_delay {*}$core_outside -max 470 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 470 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Descriptor stream, south edge
set_input_delay {*}$core_outside -max 470 [get_ports desc_tready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_tready]
set_output_delay {*}$core_outside -max 470 [get_ports {desc_tdata[*] desc_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_tdata[*] desc_tvalid}]

# AXI4-Lite slave and interrupt, north edge
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] \
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready \
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_outside -max 850 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 850 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Test pins, north edge
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
# Scan data carries nothing in this mode, but the timer still traces it through SI, so it takes only a tenth of the
# core period outside. The chain map gives each bit its clock: 0 to 39 core_clk, 40 cfg_clk, 41 ts_clk.
set scan_delay [expr {0.1 * $core_period}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[40] scan_in[41]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[40] scan_out[41]}]]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max $scan_delay [get_ports {scan_in[40]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$cfg_outside -max $scan_delay [get_ports {scan_out[40]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[40]}]
set_input_delay {*}$ts_outside -max $scan_delay [get_ports {scan_in[41]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$ts_outside -max $scan_delay [get_ports {scan_out[41]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[41]}]
