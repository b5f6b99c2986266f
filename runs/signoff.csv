name,figure,value
kedah_esh,bench_grants_per_kcycle,1000
kedah_esh,cell_area_um2,14346.5
kedah_esh,cell_power_mw,23.6527
kedah_esh,core_area_um2,39727.6
kedah_esh,die_area_um2,40646.7
kedah_esh,excepted_endpoints,65919
kedah_esh,exceptions,15
kedah_esh,hold_slack_ns,0.005794
kedah_esh,max_delays_ns,10.869
kedah_esh,period_ns,0.869
kedah_esh,power_mw,168.972
kedah_esh,setup_slack_ns,0.022738
kedah_esh,synth_cells,73703
kedah_esh,timed_endpoints,110545
kedah_esh,wire_length_um,603468
kedah_esh_b1,bench_grants_per_kcycle,500
kedah_esh_b1,cell_area_um2,11266.8
kedah_esh_b1,cell_power_mw,15.9135
kedah_esh_b1,core_area_um2,34863.3
kedah_esh_b1,die_area_um2,35724.6
kedah_esh_b1,excepted_endpoints,57801
kedah_esh_b1,exceptions,15
kedah_esh_b1,hold_slack_ns,0.006224
kedah_esh_b1,max_delays_ns,10.869
kedah_esh_b1,period_ns,0.869
kedah_esh_b1,power_mw,149.521
kedah_esh_b1,setup_slack_ns,0.028364
kedah_esh_b1,synth_cells,51438
kedah_esh_b1,timed_endpoints,95955
kedah_esh_b1,wire_length_um,455481
kedah_esh_b1_r1,bench_grants_per_kcycle,500
kedah_esh_b1_r1,cell_area_um2,11108.8
kedah_esh_b1_r1,core_area_um2,34863.3
kedah_esh_b1_r1,die_area_um2,35724.6
kedah_esh_b1_r1,excepted_endpoints,476
kedah_esh_b1_r1,exceptions,14
kedah_esh_b1_r1,hold_slack_ns,0.005091
kedah_esh_b1_r1,max_delays_ns,0.869
kedah_esh_b1_r1,period_ns,0.869
kedah_esh_b1_r1,power_mw,150.036
kedah_esh_b1_r1,setup_slack_ns,0.02679
kedah_esh_b1_r1,synth_cells,51643
kedah_esh_b1_r1,timed_endpoints,76606
kedah_esh_b1_r1,wire_length_um,449297
kedah_esh_r1,bench_grants_per_kcycle,1000
kedah_esh_r1,cell_area_um2,13959.1
kedah_esh_r1,core_area_um2,39727.6
kedah_esh_r1,die_area_um2,40646.7
kedah_esh_r1,excepted_endpoints,476
kedah_esh_r1,exceptions,14
kedah_esh_r1,hold_slack_ns,0.006339
kedah_esh_r1,max_delays_ns,0.869
kedah_esh_r1,period_ns,0.869
kedah_esh_r1,power_mw,168.545
kedah_esh_r1,setup_slack_ns,0.026825
kedah_esh_r1,synth_cells,70399
kedah_esh_r1,timed_endpoints,88458
kedah_esh_r1,wire_length_um,596867
