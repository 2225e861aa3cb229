name,figure,value
md_engine,bench_ctu_cycles,11242
md_engine,bench_cycles,224750
md_engine,bench_steady_from_ns,125276
md_engine,bench_steady_to_ns,249757
md_engine,cell_area_um2,3012.2
md_engine,core_area_um2,5143.82
md_engine,die_area_um2,5221.27
md_engine,excepted_endpoints,0
md_engine,exceptions,4
md_engine,hold_slack_ns,0.005602
md_engine,period_ns,1.111
md_engine,power_mw,11.844
md_engine,setup_slack_ns,0.002164
md_engine,synth_cells,21527
md_engine,timed_endpoints,13198
md_engine,wire_length_um,117767
