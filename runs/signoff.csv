name,figure,value
olifants,bench_cycles_per_sum,4
olifants,bench_workload_end_ns,324355
olifants,bench_workload_start_ns,278315
olifants,cell_area_um2,604041
olifants,core_area_um2,3.39917e+06
olifants,die_area_um2,7.1645e+06
olifants,excepted_endpoints,284
olifants,exceptions,11
olifants,hold_slack_ns,0.052219
olifants,max_delays_ns,27
olifants,period_ns,10
olifants,power_mw,74.8765
olifants,setup_slack_ns,0.21976
olifants,synth_cells,32951
olifants,timed_endpoints,31172
olifants,wire_length_um,3.25416e+06
olifants_1v1,bench_cycles_per_sum,4
olifants_1v1,bench_workload_end_ns,324355
olifants_1v1,bench_workload_start_ns,278315
olifants_1v1,cell_area_um2,615689
olifants_1v1,core_area_um2,3.39917e+06
olifants_1v1,die_area_um2,7.1645e+06
olifants_1v1,excepted_endpoints,286
olifants_1v1,exceptions,11
olifants_1v1,hold_slack_ns,0.065233
olifants_1v1,max_delays_ns,27
olifants_1v1,period_ns,10
olifants_1v1,power_mw,75.0016
olifants_1v1,setup_slack_ns,0.156492
olifants_1v1,synth_cells,33029
olifants_1v1,timed_endpoints,31285
olifants_1v1,wire_length_um,3.32224e+06
olifants_1v2,bench_cycles_per_sum,4
olifants_1v2,bench_workload_end_ns,324355
olifants_1v2,bench_workload_start_ns,278315
olifants_1v2,cell_area_um2,615689
olifants_1v2,core_area_um2,3.39917e+06
olifants_1v2,die_area_um2,7.1645e+06
olifants_1v2,excepted_endpoints,1984
olifants_1v2,exceptions,15
olifants_1v2,hold_slack_ns,0.065312
olifants_1v2,max_delays_ns,27
olifants_1v2,period_ns,10
olifants_1v2,power_mw,75.006
olifants_1v2,setup_slack_ns,0
olifants_1v2,synth_cells,33307
olifants_1v2,timed_endpoints,31285
olifants_1v2,wire_length_um,3.32909e+06
olifants_2v1,bench_cycles_per_sum,4
olifants_2v1,bench_workload_end_ns,324355
olifants_2v1,bench_workload_start_ns,278315
olifants_2v1,cell_area_um2,645291
olifants_2v1,core_area_um2,4.36802e+06
olifants_2v1,die_area_um2,8.636e+06
olifants_2v1,excepted_endpoints,2006
olifants_2v1,exceptions,15
olifants_2v1,hold_slack_ns,0.049404
olifants_2v1,max_delays_ns,27
olifants_2v1,period_ns,10
olifants_2v1,power_mw,75.5145
olifants_2v1,setup_slack_ns,0.067281
olifants_2v1,synth_cells,33873
olifants_2v1,timed_endpoints,33320
olifants_2v1,wire_length_um,3.86549e+06
olifants_512,bench_cycles_per_sum,4
olifants_512,bench_workload_end_ns,324355
olifants_512,bench_workload_start_ns,278315
olifants_512,cell_area_um2,645291
olifants_512,core_area_um2,4.36802e+06
olifants_512,die_area_um2,8.636e+06
olifants_512,excepted_endpoints,286
olifants_512,exceptions,11
olifants_512,hold_slack_ns,0.050731
olifants_512,max_delays_ns,27
olifants_512,period_ns,10
olifants_512,power_mw,75.5147
olifants_512,setup_slack_ns,0.162371
olifants_512,synth_cells,33696
olifants_512,timed_endpoints,33320
olifants_512,wire_length_um,3.86594e+06
