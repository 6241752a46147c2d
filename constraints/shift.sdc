# CLOCKS
set clk_period 10000
# The tester shifts chain 8, whose tail is the TAP's data registers, with tck on the same 10 ns edges as clk.
set tck_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# scan_en is timed here as a data input against clk, not held by case analysis: the scan protocol changes it in a
# tester cycle of the shift rate, within the south edge's 40% of the period after that cycle's start, and the
# next clock edge comes a whole shift period after the cycle's start. Its path through the buffer tree to every
# scan flop's SE pin and every clock gate's test enable thus has the setup check of this mode's clk period (at
# SS) and the hold check against the edge that starts the cycle (at FF). Functional paths, which the scan flops
# ignore while scan_en is 1, are timed here too, at the shift period.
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
