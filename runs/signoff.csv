name,figure,value
carpo_md,bench_ctu_cycles,11565
carpo_md,bench_cycles,435086
carpo_md,bench_maxbins_ctu_cycles,17849
carpo_md,bench_mean_ctx_bins_per_cand,6.46
carpo_md,bench_steady_from_ns,228590
carpo_md,bench_steady_to_ns,483440
carpo_md,cell_area_um2,2588.88
carpo_md,core_area_um2,35682.6
carpo_md,die_area_um2,35831.8
carpo_md,excepted_endpoints,24
carpo_md,exceptions,10
carpo_md,hold_slack_ns,0.015021
carpo_md,max_delays_ns,1.111
carpo_md,period_ns,1.111
carpo_md,power_mw,79.1047
carpo_md,setup_slack_ns,0.080582
carpo_md,synth_cells,13644
carpo_md,timed_endpoints,13718
carpo_md,wire_length_um,203207
carpo_md_lanes4,bench_ctu_cycles,10417
carpo_md_lanes4,bench_cycles,378982
carpo_md_lanes4,bench_maxbins_ctu_cycles,10821
carpo_md_lanes4,bench_mean_ctx_bins_per_cand,6.46
carpo_md_lanes4,bench_steady_from_ns,198131
carpo_md_lanes4,bench_steady_to_ns,421105
carpo_md_lanes4,cell_area_um2,2555.28
carpo_md_lanes4,core_area_um2,35682.6
carpo_md_lanes4,die_area_um2,35831.8
carpo_md_lanes4,excepted_endpoints,24
carpo_md_lanes4,exceptions,10
carpo_md_lanes4,hold_slack_ns,0.009642
carpo_md_lanes4,max_delays_ns,1.111
carpo_md_lanes4,period_ns,1.111
carpo_md_lanes4,power_mw,81.2739
carpo_md_lanes4,setup_slack_ns,0.034662
carpo_md_lanes4,synth_cells,13644
carpo_md_lanes4,timed_endpoints,13718
carpo_md_lanes4,wire_length_um,181911
md_engine,bench_ctu_cycles,11565
md_engine,bench_cu_latency_last_row_cycles,26
md_engine,bench_cycles,435086
md_engine,bench_mean_ctx_bins_per_cand,6.46
md_engine,bench_steady_from_ns,228590
md_engine,bench_steady_to_ns,483440
md_engine,cell_area_um2,3144.89
md_engine,core_area_um2,5143.82
md_engine,die_area_um2,5221.27
md_engine,excepted_endpoints,0
md_engine,exceptions,4
md_engine,hold_slack_ns,0.003115
md_engine,period_ns,1.111
md_engine,power_mw,15.0472
md_engine,setup_slack_ns,0.006562
md_engine,synth_cells,22313
md_engine,timed_endpoints,13884
md_engine,wire_length_um,126228
md_engine_lanes4,bench_ctu_cycles,10417
md_engine_lanes4,bench_cu_latency_last_row_cycles,22
md_engine_lanes4,bench_cycles,378982
md_engine_lanes4,bench_maxbins_ctu_cycles,10821
md_engine_lanes4,bench_mean_ctx_bins_per_cand,6.46
md_engine_lanes4,bench_steady_from_ns,198131
md_engine_lanes4,bench_steady_to_ns,421105
md_engine_lanes4,cell_area_um2,3190.34
md_engine_lanes4,core_area_um2,5143.82
md_engine_lanes4,die_area_um2,5221.27
md_engine_lanes4,excepted_endpoints,0
md_engine_lanes4,exceptions,4
md_engine_lanes4,hold_slack_ns,0.006878
md_engine_lanes4,period_ns,1.111
md_engine_lanes4,power_mw,15.5973
md_engine_lanes4,setup_slack_ns,0.01881
md_engine_lanes4,synth_cells,22777
md_engine_lanes4,timed_endpoints,13930
md_engine_lanes4,wire_length_um,127327
