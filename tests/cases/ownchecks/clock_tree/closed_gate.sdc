create_clock -name clk -period 10000 [get_ports clk]

# Shift constraints that hold scan_en at 0 by mistake, so that the gate with its enable low passes no edge.
set_case_analysis 0 [get_ports {scan_en clock_enable}]
