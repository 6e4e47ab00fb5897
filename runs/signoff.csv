name,figure,value
bfs_part,bench_lookup_rt_cycles,7
bfs_part,bench_tests_per_kcycle,8000
bfs_part,bench_tests_per_kcycle_uniform,5248
bfs_part,cell_area_um2,4943.89
bfs_part,core_area_um2,16255
bfs_part,die_area_um2,17005.2
bfs_part,excepted_endpoints,0
bfs_part,exceptions,4
bfs_part,hold_slack_ns,0.002574
bfs_part,period_ns,1
bfs_part,power_mw,41.774
bfs_part,setup_slack_ns,0.027798
bfs_part,synth_cells,24834
bfs_part,timed_endpoints,29532
bfs_part,wire_length_um,215485
