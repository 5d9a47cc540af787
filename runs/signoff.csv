name,figure,value
kva_slice,bench_cxl_requests_per_cycle,2
kva_slice,bench_extra_probe_cycles,2
kva_slice,bench_fills_per_operation,0.916
kva_slice,bench_idle_end_ns,11734.9
kva_slice,bench_idle_start_ns,10734.9
kva_slice,bench_lane_cycles_per_update,2
kva_slice,bench_load_end_ns,10396.8
kva_slice,bench_load_start_ns,7996.75
kva_slice,bench_miss_ops_per_cycle,0.369
kva_slice,cell_area_um2,9180.87
kva_slice,core_area_um2,20914
kva_slice,die_area_um2,21554.8
kva_slice,excepted_endpoints,2282
kva_slice,exceptions,9
kva_slice,hold_slack_ns,0.010251
kva_slice,max_delays_ns,0.833
kva_slice,period_ns,0.833
kva_slice,power_mw,28.8378
kva_slice,setup_slack_ns,0.005665
kva_slice,synth_cells,38472
kva_slice,timed_endpoints,83103
kva_slice,wire_length_um,339145
