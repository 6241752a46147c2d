name,figure,value
pimc,bench_block_cycles,3116
pimc,bench_latency_cycles,8824
pimc,cell_area_um2,8389.59
pimc,core_area_um2,36078.2
pimc,die_area_um2,37770.8
pimc,excepted_endpoints,182
pimc,exceptions,25
pimc,hold_slack_ns,0.009537
pimc,max_delays_ns,15.941
pimc,period_ns,0.941
pimc,power_mw,54.2841
pimc,setup_slack_ns,0.037578
pimc,synth_cells,53950
pimc,timed_endpoints,66464
pimc,wire_length_um,374449
pimc_eco,bench_block_cycles,3116
pimc_eco,bench_latency_cycles,8824
pimc_eco,cell_area_um2,8389.59
pimc_eco,core_area_um2,36078.2
pimc_eco,die_area_um2,37770.8
pimc_eco,excepted_endpoints,182
pimc_eco,exceptions,25
pimc_eco,hold_slack_ns,0.009537
pimc_eco,max_delays_ns,15.941
pimc_eco,period_ns,0.941
pimc_eco,power_mw,54.2841
pimc_eco,setup_slack_ns,0.037578
pimc_eco,synth_cells,52483
pimc_eco,timed_endpoints,66464
pimc_eco,wire_length_um,374461
