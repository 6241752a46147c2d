create_clock -name clk -period 941 [get_ports clk]

# A clock-path slew limit below what any cell drives, so that every pin of the tree is over it.
set_max_transition -clock_path 1 [get_clocks clk]
