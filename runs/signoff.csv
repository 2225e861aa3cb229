name,figure,value
carpo_md,bench_ctu_cycles,10369
carpo_md,bench_cycles,382486
carpo_md,bench_maxbins_ctu_cycles,11059
carpo_md,bench_mean_ctx_bins_per_cand,6.46
carpo_md,bench_steady_from_ns,200380
carpo_md,bench_steady_to_ns,425002
carpo_md,cell_area_um2,2544.82
carpo_md,core_area_um2,41609
carpo_md,die_area_um2,41770
carpo_md,excepted_endpoints,24
carpo_md,exceptions,10
carpo_md,hold_slack_ns,0.012852
carpo_md,max_delays_ns,1.111
carpo_md,period_ns,1.111
carpo_md,power_mw,84.3329
carpo_md,setup_slack_ns,0.043883
carpo_md,synth_cells,13644
carpo_md,timed_endpoints,13718
carpo_md,wire_length_um,206205
carpo_md_lanes4,bench_ctu_cycles,10094
carpo_md_lanes4,bench_cycles,361822
carpo_md_lanes4,bench_maxbins_ctu_cycles,10121
carpo_md_lanes4,bench_mean_ctx_bins_per_cand,6.46
carpo_md_lanes4,bench_steady_from_ns,188906
carpo_md_lanes4,bench_steady_to_ns,402040
carpo_md_lanes4,cell_area_um2,2538.87
carpo_md_lanes4,core_area_um2,41609
carpo_md_lanes4,die_area_um2,41770
carpo_md_lanes4,excepted_endpoints,24
carpo_md_lanes4,exceptions,10
carpo_md_lanes4,hold_slack_ns,0.009467
carpo_md_lanes4,max_delays_ns,1.111
carpo_md_lanes4,period_ns,1.111
carpo_md_lanes4,power_mw,86.5231
carpo_md_lanes4,setup_slack_ns,0.032081
carpo_md_lanes4,synth_cells,13644
carpo_md_lanes4,timed_endpoints,13718
carpo_md_lanes4,wire_length_um,210006
md_engine,bench_ctu_cycles,10369
md_engine,bench_cu_latency_last_row_cycles,26
md_engine,bench_cycles,382486
md_engine,bench_mean_ctx_bins_per_cand,6.46
md_engine,bench_steady_from_ns,200380
md_engine,bench_steady_to_ns,425002
md_engine,cell_area_um2,3686.79
md_engine,core_area_um2,6533.18
md_engine,die_area_um2,6623.4
md_engine,excepted_endpoints,0
md_engine,exceptions,4
md_engine,hold_slack_ns,0.009434
md_engine,period_ns,1.111
md_engine,power_mw,16.2659
md_engine,setup_slack_ns,0.018904
md_engine,synth_cells,26387
md_engine,timed_endpoints,16192
md_engine,wire_length_um,154058
md_engine_lanes4,bench_ctu_cycles,10094
md_engine_lanes4,bench_cu_latency_last_row_cycles,22
md_engine_lanes4,bench_cycles,361822
md_engine_lanes4,bench_maxbins_ctu_cycles,10121
md_engine_lanes4,bench_mean_ctx_bins_per_cand,6.46
md_engine_lanes4,bench_steady_from_ns,188906
md_engine_lanes4,bench_steady_to_ns,402040
md_engine_lanes4,cell_area_um2,3825.02
md_engine_lanes4,core_area_um2,6533.18
md_engine_lanes4,die_area_um2,6623.4
md_engine_lanes4,excepted_endpoints,0
md_engine_lanes4,exceptions,4
md_engine_lanes4,hold_slack_ns,0.008937
md_engine_lanes4,period_ns,1.111
md_engine_lanes4,power_mw,16.8309
md_engine_lanes4,setup_slack_ns,0.0213
md_engine_lanes4,synth_cells,27185
md_engine_lanes4,timed_endpoints,16666
md_engine_lanes4,wire_length_um,147082
