create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out}]
set_load -pin_load 5.0000 [get_ports {data_out}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
