name,figure,value
pimc,bench_block_cycles,3116
pimc,bench_latency_cycles,8824
pimc,cell_area_um2,8432.04
pimc,core_area_um2,36078.2
pimc,die_area_um2,37770.8
pimc,excepted_endpoints,182
pimc,exceptions,26
pimc,hold_slack_ns,0.010296
pimc,max_delays_ns,15.941
pimc,period_ns,0.941
pimc,power_mw,54.1737
pimc,setup_slack_ns,0.032349
pimc,synth_cells,53950
pimc,timed_endpoints,57586
pimc,wire_length_um,371051
