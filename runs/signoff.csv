name,figure,value
txeq,bench_latency_cycles,177
txeq,bench_samples_per_cycle,1
txeq,cell_area_um2,12900.8
txeq,core_area_um2,26649.3
txeq,die_area_um2,28119.7
txeq,excepted_endpoints,2620
txeq,exceptions,43
txeq,hold_slack_ns,0.00441
txeq,max_delays_ns,6.7778
txeq,period_ns,0.8889
txeq,power_mw,97.1383
txeq,setup_slack_ns,0.034602
txeq,synth_cells,75629
txeq,timed_endpoints,98021
txeq,wire_length_um,333052
txeq_eco,bench_latency_cycles,177
txeq_eco,bench_samples_per_cycle,1
txeq_eco,cell_area_um2,12928.8
txeq_eco,core_area_um2,26649.3
txeq_eco,die_area_um2,28119.7
txeq_eco,excepted_endpoints,2712
txeq_eco,exceptions,43
txeq_eco,hold_slack_ns,0.005048
txeq_eco,max_delays_ns,6.7778
txeq_eco,period_ns,0.8889
txeq_eco,power_mw,97.239
txeq_eco,setup_slack_ns,0.034586
txeq_eco,synth_cells,75584
txeq_eco,timed_endpoints,98245
txeq_eco,wire_length_um,337749
txeq_g125,bench_latency_cycles,177
txeq_g125,bench_samples_per_cycle,1
txeq_g125,cell_area_um2,10473.5
txeq_g125,core_area_um2,21861.4
txeq_g125,die_area_um2,23195.1
txeq_g125,excepted_endpoints,2704
txeq_g125,exceptions,43
txeq_g125,hold_slack_ns,0.00626
txeq_g125,max_delays_ns,6.6
txeq_g125,period_ns,0.8
txeq_g125,power_mw,98.2968
txeq_g125,setup_slack_ns,0.015266
txeq_g125,synth_cells,64534
txeq_g125,timed_endpoints,83714
txeq_g125,wire_length_um,266282
txeq_g125_eco,bench_latency_cycles,177
txeq_g125_eco,bench_samples_per_cycle,1
txeq_g125_eco,cell_area_um2,10473.5
txeq_g125_eco,core_area_um2,21861.4
txeq_g125_eco,die_area_um2,23195.1
txeq_g125_eco,excepted_endpoints,2716
txeq_g125_eco,exceptions,43
txeq_g125_eco,hold_slack_ns,0.006186
txeq_g125_eco,max_delays_ns,6.6
txeq_g125_eco,period_ns,0.8
txeq_g125_eco,power_mw,98.2986
txeq_g125_eco,setup_slack_ns,0.015266
txeq_g125_eco,synth_cells,64324
txeq_g125_eco,timed_endpoints,83720
txeq_g125_eco,wire_length_um,267015
txeq_g125_lp,bench_latency_cycles,177
txeq_g125_lp,bench_samples_per_cycle,1
txeq_g125_lp,cell_area_um2,10557.9
txeq_g125_lp,core_area_um2,21861.4
txeq_g125_lp,die_area_um2,23195.1
txeq_g125_lp,excepted_endpoints,2704
txeq_g125_lp,exceptions,43
txeq_g125_lp,hold_slack_ns,0.005405
txeq_g125_lp,max_delays_ns,6.6
txeq_g125_lp,period_ns,0.8
txeq_g125_lp,power_mw,126.431
txeq_g125_lp,setup_slack_ns,0.018086
txeq_g125_lp,synth_cells,65432
txeq_g125_lp,timed_endpoints,83994
txeq_g125_lp,wire_length_um,271483
txeq_r2,bench_latency_cycles,177
txeq_r2,bench_samples_per_cycle,1
txeq_r2,cell_area_um2,10207
txeq_r2,core_area_um2,21861.4
txeq_r2,die_area_um2,23195.1
txeq_r2,excepted_endpoints,2704
txeq_r2,exceptions,43
txeq_r2,hold_slack_ns,0.006299
txeq_r2,max_delays_ns,6.7778
txeq_r2,period_ns,0.8889
txeq_r2,power_mw,89.9858
txeq_r2,setup_slack_ns,0.025259
txeq_r2,synth_cells,62422
txeq_r2,timed_endpoints,83714
txeq_r2,wire_length_um,269157
