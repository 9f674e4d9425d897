name,figure,value
rat,bench_ops_per_cycle,2
rat,bench_workload_end_ns,2423
rat,bench_workload_start_ns,291
rat,cell_area_um2,7980.83
rat,core_area_um2,21346.6
rat,die_area_um2,22198
rat,excepted_endpoints,280
rat,exceptions,14
rat,hold_slack_ns,0.00855
rat,max_delays_ns,3.2
rat,period_ns,1.06667
rat,power_mw,124.147
rat,setup_slack_ns,0.03834
rat,synth_cells,47603
rat,timed_endpoints,36114
rat,wire_length_um,570220
rat_1067,bench_ops_per_cycle,2
rat_1067,bench_workload_end_ns,2141
rat_1067,bench_workload_start_ns,265
rat_1067,cell_area_um2,8041.88
rat_1067,core_area_um2,21346.6
rat_1067,die_area_um2,22198
rat_1067,excepted_endpoints,280
rat_1067,exceptions,14
rat_1067,hold_slack_ns,0.008117
rat_1067,max_delays_ns,2.8125
rat_1067,period_ns,0.9375
rat_1067,power_mw,140.772
rat_1067,setup_slack_ns,0.018482
rat_1067,synth_cells,47773
rat_1067,timed_endpoints,36114
rat_1067,wire_length_um,553592
rat_1067_c,bench_ops_per_cycle,2
rat_1067_c,bench_workload_end_ns,2141
rat_1067_c,bench_workload_start_ns,265
rat_1067_c,cell_area_um2,8044.97
rat_1067_c,core_area_um2,21346.6
rat_1067_c,die_area_um2,22198
rat_1067_c,excepted_endpoints,284
rat_1067_c,exceptions,14
rat_1067_c,hold_slack_ns,0.008166
rat_1067_c,max_delays_ns,2.8125
rat_1067_c,metal_eco_changed_cells,0
rat_1067_c,period_ns,0.9375
rat_1067_c,power_mw,140.78
rat_1067_c,setup_slack_ns,0.02564
rat_1067_c,synth_cells,48002
rat_1067_c,timed_endpoints,36120
rat_1067_c,wire_length_um,554807
rat_1067_eco,bench_ops_per_cycle,2
rat_1067_eco,bench_workload_end_ns,2141
rat_1067_eco,bench_workload_start_ns,265
rat_1067_eco,cell_area_um2,8044.97
rat_1067_eco,core_area_um2,21346.6
rat_1067_eco,die_area_um2,22198
rat_1067_eco,eco_changed_cells,180
rat_1067_eco,excepted_endpoints,280
rat_1067_eco,exceptions,14
rat_1067_eco,hold_slack_ns,0.008086
rat_1067_eco,max_delays_ns,2.8125
rat_1067_eco,period_ns,0.9375
rat_1067_eco,power_mw,140.777
rat_1067_eco,setup_slack_ns,0.026535
rat_1067_eco,synth_cells,48310
rat_1067_eco,timed_endpoints,36114
rat_1067_eco,wire_length_um,554013
rat_c,bench_ops_per_cycle,2
rat_c,bench_workload_end_ns,2423
rat_c,bench_workload_start_ns,291
rat_c,cell_area_um2,7984.56
rat_c,core_area_um2,21346.6
rat_c,die_area_um2,22198
rat_c,excepted_endpoints,284
rat_c,exceptions,14
rat_c,hold_slack_ns,0.00855
rat_c,max_delays_ns,3.2
rat_c,metal_eco_changed_cells,0
rat_c,period_ns,1.06667
rat_c,power_mw,124.153
rat_c,setup_slack_ns,0.03808
rat_c,synth_cells,47658
rat_c,timed_endpoints,36120
rat_c,wire_length_um,571160
rat_eco,bench_ops_per_cycle,2
rat_eco,bench_workload_end_ns,2423
rat_eco,bench_workload_start_ns,291
rat_eco,cell_area_um2,7984.56
rat_eco,core_area_um2,21346.6
rat_eco,die_area_um2,22198
rat_eco,eco_changed_cells,79
rat_eco,excepted_endpoints,280
rat_eco,exceptions,14
rat_eco,hold_slack_ns,0.00855
rat_eco,max_delays_ns,3.2
rat_eco,period_ns,1.06667
rat_eco,power_mw,124.151
rat_eco,setup_slack_ns,0.038342
rat_eco,synth_cells,48628
rat_eco,timed_endpoints,36114
rat_eco,wire_length_um,570713
