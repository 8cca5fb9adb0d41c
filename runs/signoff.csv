name,figure,value
txeq,bench_latency_cycles,177
txeq,bench_samples_per_cycle,1
txeq,cell_area_um2,12889.2
txeq,core_area_um2,26671.3
txeq,die_area_um2,28140.2
txeq,excepted_endpoints,2616
txeq,exceptions,41
txeq,hold_slack_ns,0.006203
txeq,max_delays_ns,0.8889
txeq,period_ns,0.8889
txeq,power_mw,96.9479
txeq,setup_slack_ns,0.046247
txeq,synth_cells,75629
txeq,timed_endpoints,98021
txeq,wire_length_um,336736
