# CLOCKS
set clk_period 10000
# The tester shifts chain 8, whose tail is the TAP's data registers, with tck on the same 10 ns edges as clk.
set tck_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the core reset to the tester, bypassing the synchroniser.
set_case_analysis 1 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] ports.tcl]

# ASYNCHRONOUS RESETS
# rst_n drives the core reset through the bypass in test mode; its wire is bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The tester holds rst_n still around clock edges, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP controller asynchronously; it must reach every TAP register within half a tck period.
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n]
# A hold check has no meaning on the asynchronous trst_n.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# The tester runs tck in step with clk during shift, so paths between the two clocks, the chains' lockup latches
# among them, are timed as synchronous and need no exception.
