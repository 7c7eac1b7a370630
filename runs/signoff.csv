name,figure,value
gavle_lmcs,bench_chroma_per_cycle_min,1
gavle_lmcs,bench_latency_cycles_max,8
gavle_lmcs,bench_latency_cycles_min,8
gavle_lmcs,bench_luma_per_cycle_min,2
gavle_lmcs,cell_area_um2,11230.8
gavle_lmcs,core_area_um2,48538.7
gavle_lmcs,die_area_um2,50581.1
gavle_lmcs,excepted_endpoints,399
gavle_lmcs,exceptions,13
gavle_lmcs,hold_slack_ns,0.004121
gavle_lmcs,latency_spread_cycles,0
gavle_lmcs,max_delays_ns,1
gavle_lmcs,period_ns,1
gavle_lmcs,power_mw,107.112
gavle_lmcs,setup_slack_ns,0.02275
gavle_lmcs,synth_cells,68839
gavle_lmcs,timed_endpoints,73408
gavle_lmcs,wire_length_um,649290
