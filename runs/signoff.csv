name,figure,value
bfs_engine,bench_lookup_rt_cycles,7
bfs_engine,bench_tests_per_kcycle,8000
bfs_engine,bench_tests_per_kcycle_uniform,5248
bfs_engine,cell_area_um2,5231.45
bfs_engine,core_area_um2,90286.4
bfs_engine,die_area_um2,91589.5
bfs_engine,excepted_endpoints,1040
bfs_engine,exceptions,20
bfs_engine,hold_slack_ns,0.005008
bfs_engine,max_delays_ns,3
bfs_engine,period_ns,1
bfs_engine,power_mw,178.4
bfs_engine,setup_slack_ns,0.020061
bfs_engine,synth_cells,30840
bfs_engine,timed_endpoints,24230
bfs_engine,wire_length_um,450770
bfs_part,bench_lookup_rt_cycles,7
bfs_part,bench_tests_per_kcycle,8000
bfs_part,bench_tests_per_kcycle_uniform,5248
bfs_part,cell_area_um2,5062.18
bfs_part,core_area_um2,17505.3
bfs_part,die_area_um2,18285.4
bfs_part,excepted_endpoints,0
bfs_part,exceptions,4
bfs_part,hold_slack_ns,0.008555
bfs_part,period_ns,1
bfs_part,power_mw,41.9845
bfs_part,setup_slack_ns,0.025644
bfs_part,synth_cells,24834
bfs_part,timed_endpoints,29652
bfs_part,wire_length_um,220316
