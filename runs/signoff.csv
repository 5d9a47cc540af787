name,figure,value
kva_slice,bench_cxl_requests_per_cycle,2
kva_slice,bench_extra_probe_cycles,2
kva_slice,bench_fills_per_operation,0.924
kva_slice,bench_idle_end_ns,11749.9
kva_slice,bench_idle_start_ns,10749.9
kva_slice,bench_lane_cycles_per_update,2
kva_slice,bench_load_end_ns,10408.8
kva_slice,bench_load_start_ns,8008.75
kva_slice,bench_miss_ops_per_cycle,0.383
kva_slice,cell_area_um2,9176.13
kva_slice,core_area_um2,20914
kva_slice,die_area_um2,21554.8
kva_slice,excepted_endpoints,2282
kva_slice,exceptions,9
kva_slice,hold_slack_ns,0.009402
kva_slice,max_delays_ns,0.833
kva_slice,period_ns,0.833
kva_slice,power_mw,28.8386
kva_slice,setup_slack_ns,0.009169
kva_slice,synth_cells,38471
kva_slice,timed_endpoints,83119
kva_slice,wire_length_um,341817
kva_top,bench_cxl_requests_per_cycle,2
kva_top,bench_extra_probe_cycles,2
kva_top,bench_fills_per_operation,0.924
kva_top,bench_idle_end_ns,11749.9
kva_top,bench_idle_start_ns,10749.9
kva_top,bench_lane_cycles_per_update,2
kva_top,bench_load_end_ns,10408.8
kva_top,bench_load_start_ns,8008.75
kva_top,bench_miss_ops_per_cycle,0.383
kva_top,cell_area_um2,10881.1
kva_top,core_area_um2,212518
kva_top,die_area_um2,214824
kva_top,excepted_endpoints,480
kva_top,exceptions,16
kva_top,hold_slack_ns,-0.127483
kva_top,max_delays_ns,2.499
kva_top,period_ns,0.833
kva_top,power_mw,331.39
kva_top,setup_slack_ns,-0.094565
kva_top,synth_cells,41525
kva_top,timed_endpoints,77989
kva_top,wire_length_um,1.20239e+06
