# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_tck [at_mean_arrival tck]

# WEST EDGE: DOWNLINK STREAM
set west_budget [expr {0.40 * $clk_period}]
set west_inputs [get_ports {dl_tdata[*] dl_tuser dl_tvalid}]
set_input_delay {*}$at_clk -max $west_budget $west_inputs
set_input_delay {*}$at_clk -min 0 $west_inputs
set_output_delay {*}$at_clk -max $west_budget [get_ports dl_tready]
set_output_delay {*}$at_clk -min 0 [get_ports dl_tready]

# EAST EDGE: UPLINK IN AND CLEANED UPLINK OUT
set east_budget [expr {0.65 * $clk_period}]
set east_inputs [get_ports {ul_in_tdata[*] ul_in_tvalid}]
set east_outputs [get_ports {ul_in_tready ul_out_tdata[*] ul_out_tuser ul_out_tvalid}]
set_input_delay {*}$at_clk -max $east_budget $east_inputs
set_input_delay {*}$at_clk -min 0 $east_inputs
set_output_delay {*}$at_clk -max $east_budget $east_outputs
set_output_delay {*}$at_clk -min 0 $east_outputs

# SOUTH EDGE: TEST ACCESS PORT
set tap_budget [expr {0.40 * $tck_period}]
set_input_delay {*}$at_tck -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max $tap_budget [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# SOUTH EDGE: SCAN
set scan_budget [expr {0.40 * $clk_period}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
