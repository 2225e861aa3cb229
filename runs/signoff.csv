name,figure,value
carpo_md,bench_ctu_cycles,11567
carpo_md,bench_cycles,435230
carpo_md,bench_maxbins_ctu_cycles,17852
carpo_md,bench_mean_ctx_bins_per_cand,6.46
carpo_md,bench_steady_from_ns,228666
carpo_md,bench_steady_to_ns,483596
carpo_md,cell_area_um2,2414.9
carpo_md,core_area_um2,35682.6
carpo_md,die_area_um2,35831.8
carpo_md,excepted_endpoints,24
carpo_md,exceptions,10
carpo_md,hold_slack_ns,-0.25691
carpo_md,max_delays_ns,1.111
carpo_md,period_ns,1.111
carpo_md,power_mw,78.811
carpo_md,setup_slack_ns,-0.480873
carpo_md,synth_cells,13644
carpo_md,timed_endpoints,13718
carpo_md,wire_length_um,184006
carpo_md_lanes4,bench_ctu_cycles,10439
carpo_md_lanes4,bench_cycles,379502
carpo_md_lanes4,bench_maxbins_ctu_cycles,10847
carpo_md_lanes4,bench_mean_ctx_bins_per_cand,6.46
carpo_md_lanes4,bench_steady_from_ns,198234
carpo_md_lanes4,bench_steady_to_ns,421687
carpo_md_lanes4,cell_area_um2,2494.04
carpo_md_lanes4,core_area_um2,35682.6
carpo_md_lanes4,die_area_um2,35831.8
carpo_md_lanes4,excepted_endpoints,24
carpo_md_lanes4,exceptions,10
carpo_md_lanes4,hold_slack_ns,0.017557
carpo_md_lanes4,max_delays_ns,1.111
carpo_md_lanes4,period_ns,1.111
carpo_md_lanes4,power_mw,80.9706
carpo_md_lanes4,setup_slack_ns,0.052816
carpo_md_lanes4,synth_cells,13625
carpo_md_lanes4,timed_endpoints,13718
carpo_md_lanes4,wire_length_um,176008
md_engine,bench_ctu_cycles,11567
md_engine,bench_cycles,435230
md_engine,bench_mean_ctx_bins_per_cand,6.46
md_engine,bench_steady_from_ns,228666
md_engine,bench_steady_to_ns,483596
md_engine,cell_area_um2,3108.37
md_engine,core_area_um2,5143.82
md_engine,die_area_um2,5221.27
md_engine,excepted_endpoints,0
md_engine,exceptions,4
md_engine,hold_slack_ns,0.001598
md_engine,period_ns,1.111
md_engine,power_mw,15.0463
md_engine,setup_slack_ns,0.009451
md_engine,synth_cells,22002
md_engine,timed_endpoints,13876
md_engine,wire_length_um,124440
md_engine_lanes4,bench_ctu_cycles,10439
md_engine_lanes4,bench_cycles,379502
md_engine_lanes4,bench_maxbins_ctu_cycles,10847
md_engine_lanes4,bench_mean_ctx_bins_per_cand,6.46
md_engine_lanes4,bench_steady_from_ns,198234
md_engine_lanes4,bench_steady_to_ns,421687
md_engine_lanes4,cell_area_um2,3194.54
md_engine_lanes4,core_area_um2,5143.82
md_engine_lanes4,die_area_um2,5221.27
md_engine_lanes4,excepted_endpoints,0
md_engine_lanes4,exceptions,4
md_engine_lanes4,hold_slack_ns,0.003919
md_engine_lanes4,period_ns,1.111
md_engine_lanes4,power_mw,15.5691
md_engine_lanes4,setup_slack_ns,0.002863
md_engine_lanes4,synth_cells,22702
md_engine_lanes4,timed_endpoints,13882
md_engine_lanes4,wire_length_um,137562
