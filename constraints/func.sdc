# CLOCKS
set clk_period 941
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode resets the core through the reset synchroniser, not through the test bypass.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] ports.tcl]

# ASYNCHRONOUS RESETS
# rst_n is asynchronous and meets only the synchroniser's first stage and the clear of the uplink output's valid
# here; its wire is bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# A hold check has no meaning on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP controller asynchronously; it must reach every TAP register within half a tck period.
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n]
# A hold check has no meaning on the asynchronous trst_n.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# From tck to clk runs the MBIST start level, into its two-flop synchroniser; bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# The start level is synchronised, so no hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# From clk to tck run MBIST done, into its synchroniser, and the fail bits, which are held once done is set and
# are read only after the synchronised done. One clk period lets them all settle long before a tck edge reads them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# The status is synchronised or held stable, so no hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
