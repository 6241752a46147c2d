name,figure,value
pimc,bench_block_cycles,3116
pimc,bench_latency_cycles,8824
pimc,cell_area_um2,8366.38
pimc,core_area_um2,36078.2
pimc,die_area_um2,37770.8
pimc,excepted_endpoints,194
pimc,exceptions,25
pimc,hold_slack_ns,0.009851
pimc,max_delays_ns,15.941
pimc,period_ns,0.941
pimc,power_mw,46.3377
pimc,setup_slack_ns,0.033198
pimc,synth_cells,51086
pimc,timed_endpoints,66567
pimc,wire_length_um,362378
pimc8,bench_block_cycles,3628
pimc8,bench_latency_cycles,8824
pimc8,cell_area_um2,8697.57
pimc8,core_area_um2,41313.9
pimc8,die_area_um2,43124.1
pimc8,excepted_endpoints,202
pimc8,exceptions,25
pimc8,hold_slack_ns,0.009354
pimc8,max_delays_ns,15.941
pimc8,period_ns,0.941
pimc8,power_mw,57.207
pimc8,setup_slack_ns,0.032431
pimc8,synth_cells,52128
pimc8,timed_endpoints,71149
pimc8,wire_length_um,400129
pimc8_revision_2,bench_block_cycles,3628
pimc8_revision_2,bench_latency_cycles,8824
pimc8_revision_2,cell_area_um2,8690.03
pimc8_revision_2,core_area_um2,41313.9
pimc8_revision_2,die_area_um2,43124.1
pimc8_revision_2,excepted_endpoints,196
pimc8_revision_2,exceptions,25
pimc8_revision_2,hold_slack_ns,0.010118
pimc8_revision_2,max_delays_ns,15.941
pimc8_revision_2,period_ns,0.941
pimc8_revision_2,power_mw,57.0793
pimc8_revision_2,setup_slack_ns,0.033761
pimc8_revision_2,synth_cells,52394
pimc8_revision_2,timed_endpoints,71150
pimc8_revision_2,wire_length_um,394693
pimc_metal_eco,bench_block_cycles,3116
pimc_metal_eco,bench_latency_cycles,8824
pimc_metal_eco,cell_area_um2,8315.51
pimc_metal_eco,core_area_um2,36078.2
pimc_metal_eco,die_area_um2,37770.8
pimc_metal_eco,excepted_endpoints,188
pimc_metal_eco,exceptions,25
pimc_metal_eco,hold_slack_ns,0.008914
pimc_metal_eco,max_delays_ns,15.941
pimc_metal_eco,period_ns,0.941
pimc_metal_eco,power_mw,45.9541
pimc_metal_eco,setup_slack_ns,0.035204
pimc_metal_eco,synth_cells,50431
pimc_metal_eco,timed_endpoints,66568
pimc_metal_eco,wire_length_um,358786
pimc_revision_f,bench_block_cycles,3116
pimc_revision_f,bench_latency_cycles,8824
pimc_revision_f,cell_area_um2,8315.51
pimc_revision_f,core_area_um2,36078.2
pimc_revision_f,die_area_um2,37770.8
pimc_revision_f,excepted_endpoints,188
pimc_revision_f,exceptions,25
pimc_revision_f,hold_slack_ns,0.008914
pimc_revision_f,max_delays_ns,15.941
pimc_revision_f,period_ns,0.941
pimc_revision_f,power_mw,45.9541
pimc_revision_f,setup_slack_ns,0.035204
pimc_revision_f,synth_cells,50436
pimc_revision_f,timed_endpoints,66568
pimc_revision_f,wire_length_um,358870
