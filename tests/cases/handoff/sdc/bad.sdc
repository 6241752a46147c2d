create_clock -name clk -period 941.0000 [get_ports {clk}]
set_input_delay 376.4000 -clock [get_clocks {clk}] -max [get_ports {dl_tvalid}]
source ports.tcl
