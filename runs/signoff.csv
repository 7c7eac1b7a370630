name,figure,value
gavle_lmcs,bench_chroma_per_cycle_min,1
gavle_lmcs,bench_latency_cycles_max,8
gavle_lmcs,bench_latency_cycles_min,8
gavle_lmcs,bench_luma_per_cycle_min,2
gavle_lmcs,cell_area_um2,11192.3
gavle_lmcs,core_area_um2,48538.7
gavle_lmcs,die_area_um2,50581.1
gavle_lmcs,excepted_endpoints,336
gavle_lmcs,exceptions,13
gavle_lmcs,hold_slack_ns,0.004435
gavle_lmcs,latency_spread_cycles,0
gavle_lmcs,max_delays_ns,1
gavle_lmcs,period_ns,1
gavle_lmcs,power_mw,107.028
gavle_lmcs,setup_slack_ns,0.040986
gavle_lmcs,synth_cells,68839
gavle_lmcs,timed_endpoints,73408
gavle_lmcs,wire_length_um,646823
gavle_lmcs_p4,bench_chroma_per_cycle_min,1
gavle_lmcs_p4,bench_latency_cycles_max,8
gavle_lmcs_p4,bench_latency_cycles_min,8
gavle_lmcs_p4,bench_luma_per_cycle_min,2
gavle_lmcs_p4,cell_area_um2,14517.5
gavle_lmcs_p4,core_area_um2,54249.8
gavle_lmcs_p4,die_area_um2,56407.7
gavle_lmcs_p4,excepted_endpoints,352
gavle_lmcs_p4,exceptions,13
gavle_lmcs_p4,hold_slack_ns,0.002909
gavle_lmcs_p4,latency_spread_cycles,0
gavle_lmcs_p4,max_delays_ns,1
gavle_lmcs_p4,period_ns,1
gavle_lmcs_p4,power_mw,113.518
gavle_lmcs_p4,setup_slack_ns,0.020386
gavle_lmcs_p4,synth_cells,86797
gavle_lmcs_p4,timed_endpoints,92022
gavle_lmcs_p4,wire_length_um,774846
