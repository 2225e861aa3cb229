name,figure,value
carpo_md,bench_ctu_cycles,10372
carpo_md,bench_cycles,382598
carpo_md,bench_maxbins_ctu_cycles,11061
carpo_md,bench_mean_ctx_bins_per_cand,6.46
carpo_md,bench_steady_from_ns,200429
carpo_md,bench_steady_to_ns,425122
carpo_md,cell_area_um2,2522.85
carpo_md,core_area_um2,36582.2
carpo_md,die_area_um2,36733.2
carpo_md,excepted_endpoints,24
carpo_md,exceptions,10
carpo_md,hold_slack_ns,-0.005555
carpo_md,max_delays_ns,1.111
carpo_md,period_ns,1.111
carpo_md,power_mw,84.3425
carpo_md,setup_slack_ns,0.057702
carpo_md,synth_cells,13644
carpo_md,timed_endpoints,13718
carpo_md,wire_length_um,198233
carpo_md_lanes4,bench_ctu_cycles,10096
carpo_md_lanes4,bench_cycles,361942
carpo_md_lanes4,bench_maxbins_ctu_cycles,10124
carpo_md_lanes4,bench_mean_ctx_bins_per_cand,6.46
carpo_md_lanes4,bench_steady_from_ns,188968
carpo_md_lanes4,bench_steady_to_ns,402173
carpo_md_lanes4,cell_area_um2,2540.45
carpo_md_lanes4,core_area_um2,36582.2
carpo_md_lanes4,die_area_um2,36733.2
carpo_md_lanes4,excepted_endpoints,24
carpo_md_lanes4,exceptions,10
carpo_md_lanes4,hold_slack_ns,-0.002971
carpo_md_lanes4,max_delays_ns,1.111
carpo_md_lanes4,period_ns,1.111
carpo_md_lanes4,power_mw,86.6968
carpo_md_lanes4,setup_slack_ns,0.128414
carpo_md_lanes4,synth_cells,13644
carpo_md_lanes4,timed_endpoints,13718
carpo_md_lanes4,wire_length_um,204684
md_engine,bench_ctu_cycles,10372
md_engine,bench_cu_latency_last_row_cycles,30
md_engine,bench_cycles,382598
md_engine,bench_mean_ctx_bins_per_cand,6.46
md_engine,bench_steady_from_ns,200429
md_engine,bench_steady_to_ns,425122
md_engine,cell_area_um2,3651.56
md_engine,core_area_um2,5908.28
md_engine,die_area_um2,5995
md_engine,excepted_endpoints,0
md_engine,exceptions,4
md_engine,hold_slack_ns,0.008721
md_engine,period_ns,1.111
md_engine,power_mw,16.3244
md_engine,setup_slack_ns,-0.000702
md_engine,synth_cells,26147
md_engine,timed_endpoints,16150
md_engine,wire_length_um,144738
md_engine_lanes4,bench_ctu_cycles,10096
md_engine_lanes4,bench_cu_latency_last_row_cycles,22
md_engine_lanes4,bench_cycles,361942
md_engine_lanes4,bench_maxbins_ctu_cycles,10124
md_engine_lanes4,bench_mean_ctx_bins_per_cand,6.46
md_engine_lanes4,bench_steady_from_ns,188968
md_engine_lanes4,bench_steady_to_ns,402173
md_engine_lanes4,cell_area_um2,3784.5
md_engine_lanes4,core_area_um2,5908.28
md_engine_lanes4,die_area_um2,5995
md_engine_lanes4,excepted_endpoints,0
md_engine_lanes4,exceptions,4
md_engine_lanes4,hold_slack_ns,0.009463
md_engine_lanes4,period_ns,1.111
md_engine_lanes4,power_mw,16.8663
md_engine_lanes4,setup_slack_ns,-0.013714
md_engine_lanes4,synth_cells,26915
md_engine_lanes4,timed_endpoints,16628
md_engine_lanes4,wire_length_um,147886
