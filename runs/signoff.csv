name,figure,value
carpo_md,bench_ctu_cycles,11242
carpo_md,bench_cu_latency_cycles,30
carpo_md,bench_cycles,224750
carpo_md,bench_maxbins_ctu_cycles,18148
carpo_md,bench_mean_ctx_bins_per_cand,6.45
carpo_md,bench_steady_from_ns,125276
carpo_md,bench_steady_to_ns,249757
carpo_md,cell_area_um2,2373.43
carpo_md,core_area_um2,35682.6
carpo_md,die_area_um2,35831.8
carpo_md,excepted_endpoints,24
carpo_md,exceptions,10
carpo_md,hold_slack_ns,0.002547
carpo_md,max_delays_ns,1.111
carpo_md,period_ns,1.111
carpo_md,power_mw,65.7826
carpo_md,setup_slack_ns,0.147126
carpo_md,synth_cells,13767
carpo_md,timed_endpoints,13700
carpo_md,wire_length_um,173352
md_engine,bench_ctu_cycles,11242
md_engine,bench_cu_latency_cycles,30
md_engine,bench_cycles,224750
md_engine,bench_mean_ctx_bins_per_cand,6.45
md_engine,bench_steady_from_ns,125276
md_engine,bench_steady_to_ns,249757
md_engine,cell_area_um2,3042.57
md_engine,core_area_um2,5143.82
md_engine,die_area_um2,5221.27
md_engine,excepted_endpoints,0
md_engine,exceptions,4
md_engine,hold_slack_ns,0.007317
md_engine,period_ns,1.111
md_engine,power_mw,11.9326
md_engine,setup_slack_ns,0.0068
md_engine,synth_cells,21527
md_engine,timed_endpoints,13662
md_engine,wire_length_um,119249
