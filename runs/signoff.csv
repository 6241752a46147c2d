name,figure,value
pimc,bench_block_cycles,3116
pimc,bench_latency_cycles,8824
pimc,cell_area_um2,8206.43
pimc,core_area_um2,36078.2
pimc,die_area_um2,37770.8
pimc,excepted_endpoints,188
pimc,exceptions,25
pimc,hold_slack_ns,0.00835
pimc,max_delays_ns,15.941
pimc,period_ns,0.941
pimc,power_mw,46.1021
pimc,setup_slack_ns,0.031026
pimc,synth_cells,50313
pimc,timed_endpoints,66568
pimc,wire_length_um,370635
