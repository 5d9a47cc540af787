name,figure,value
kva_slice,bench_cxl_requests_per_cycle,2
kva_slice,bench_extra_probe_cycles,2.001
kva_slice,bench_fills_per_operation,0.924
kva_slice,bench_idle_end_ns,11749.9
kva_slice,bench_idle_start_ns,10749.9
kva_slice,bench_lane_cycles_per_update,1.999
kva_slice,bench_load_end_ns,10408.8
kva_slice,bench_load_start_ns,8008.75
kva_slice,bench_miss_ops_per_cycle,0.383
kva_slice,cell_area_um2,9190.05
kva_slice,core_area_um2,20780.8
kva_slice,die_area_um2,21439.7
kva_slice,excepted_endpoints,2282
kva_slice,exceptions,9
kva_slice,hold_slack_ns,0.006422
kva_slice,max_delays_ns,0.833
kva_slice,period_ns,0.833
kva_slice,power_mw,29.1097
kva_slice,setup_slack_ns,0.011277
kva_slice,synth_cells,38472
kva_slice,timed_endpoints,83103
kva_slice,wire_length_um,346959
