create_clock -name clk -period 10000.0000 [get_ports {clk}]
create_clock -name tck -period 10000.0000 [get_ports {tck}]
set_clock_uncertainty -setup 28.0000 clk
set_clock_uncertainty -setup 28.0000 tck
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_en}]
