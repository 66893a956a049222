current_design camera
create_clock -name core_clk -period 10000.000000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set_case_analysis 1 [get_ports {scan_en}]
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {row_grant}]
set_input_delay 5000.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {row_grant}]
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {tag_credit}]
set_input_delay 5000.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {tag_credit}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {row_valid}]
set_output_delay 5000.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {row_valid}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {tag_valid}]
set_output_delay 5000.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_tag_queue.g_entry[15].value[40]$_DFF_P_/CLK}] [get_ports {tag_valid}]
