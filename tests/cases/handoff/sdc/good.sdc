create_clock -name clk -period 941.0000 [get_ports {clk}]
set_input_delay 376.4000 -clock [get_clocks {clk}] -max [get_ports {scan_in[*]}]
set_output_delay 376.4000 -clock [get_clocks {clk}] -max [get_ports {scan_out[*]}]
