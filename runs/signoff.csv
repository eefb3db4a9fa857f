name,figure,value
grimma_tc,bench_bundle_bits,492544
grimma_tc,bench_bundle_cycles,1924
grimma_tc,bench_fetch_latency_max,8
grimma_tc,bench_lookup_cycles,1024
grimma_tc,bench_lookups,1024
grimma_tc,bundle_bits_per_cycle,256
grimma_tc,cell_area_um2,6464.55
grimma_tc,core_area_um2,41741.3
grimma_tc,die_area_um2,43576.2
grimma_tc,excepted_endpoints,7078
grimma_tc,exceptions,12
grimma_tc,hold_slack_ns,0.007898
grimma_tc,lookups_per_cycle,1
grimma_tc,max_delays_ns,11.25
grimma_tc,period_ns,1.25
grimma_tc,power_mw,94.3118
grimma_tc,setup_slack_ns,0.032237
grimma_tc,synth_cells,42378
grimma_tc,timed_endpoints,29938
grimma_tc,wire_length_um,563675
grimma_tc_eco,bench_bundle_bits,492544
grimma_tc_eco,bench_bundle_cycles,1924
grimma_tc_eco,bench_fetch_latency_max,8
grimma_tc_eco,bench_lookup_cycles,1024
grimma_tc_eco,bench_lookups,1024
grimma_tc_eco,bundle_bits_per_cycle,256
grimma_tc_eco,cell_area_um2,6464.79
grimma_tc_eco,core_area_um2,41741.3
grimma_tc_eco,die_area_um2,43576.2
grimma_tc_eco,excepted_endpoints,7078
grimma_tc_eco,exceptions,12
grimma_tc_eco,hold_slack_ns,0.008459
grimma_tc_eco,lookups_per_cycle,1
grimma_tc_eco,max_delays_ns,11.25
grimma_tc_eco,period_ns,1.25
grimma_tc_eco,power_mw,94.3873
grimma_tc_eco,setup_slack_ns,0.005419
grimma_tc_eco,synth_cells,42378
grimma_tc_eco,timed_endpoints,29938
grimma_tc_eco,wire_length_um,563663
