name,figure,value
mbf_tile,bench_cycles_per_sample_period,8
mbf_tile,bench_idle_end_ns,88916.7
mbf_tile,bench_idle_start_ns,11890.9
mbf_tile,bench_workload_end_ns,382898
mbf_tile,bench_workload_start_ns,65071.5
mbf_tile,cell_area_um2,398154
mbf_tile,core_area_um2,767375
mbf_tile,die_area_um2,805358
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,2
mbf_tile,hold_slack_ns,0.050298
mbf_tile,period_ns,9.615
mbf_tile,power_mw,12.532
mbf_tile,setup_slack_ns,1.82514
mbf_tile,synth_cells,12986
mbf_tile,timed_endpoints,17764
mbf_tile,wire_length_um,882243
mbf_tile_120,bench_cycles_per_sample_period,8
mbf_tile_120,bench_idle_end_ns,77270.7
mbf_tile_120,bench_idle_start_ns,10507
mbf_tile_120,bench_workload_end_ns,332085
mbf_tile_120,bench_workload_start_ns,56602.4
mbf_tile_120,cell_area_um2,409891
mbf_tile_120,core_area_um2,767375
mbf_tile_120,die_area_um2,805358
mbf_tile_120,excepted_endpoints,0
mbf_tile_120,exceptions,2
mbf_tile_120,hold_slack_ns,0.080678
mbf_tile_120,period_ns,8.333
mbf_tile_120,power_mw,10.9912
mbf_tile_120,setup_slack_ns,0.536941
mbf_tile_120,synth_cells,14547
mbf_tile_120,timed_endpoints,17828
mbf_tile_120,wire_length_um,970023
mbf_tile_lp,bench_cycles_per_sample_period,8
mbf_tile_lp,bench_idle_end_ns,89147.5
mbf_tile_lp,bench_idle_start_ns,12121.7
mbf_tile_lp,bench_workload_end_ns,383128
mbf_tile_lp,bench_workload_start_ns,65302.3
mbf_tile_lp,cell_area_um2,409042
mbf_tile_lp,core_area_um2,767375
mbf_tile_lp,die_area_um2,805358
mbf_tile_lp,excepted_endpoints,0
mbf_tile_lp,exceptions,2
mbf_tile_lp,hold_slack_ns,0.054018
mbf_tile_lp,period_ns,9.615
mbf_tile_lp,power_mw,9.47365
mbf_tile_lp,setup_slack_ns,1.4217
mbf_tile_lp,synth_cells,14458
mbf_tile_lp,timed_endpoints,17828
mbf_tile_lp,wire_length_um,965138
mbf_top,bench_cycles_per_sample_period,8
mbf_top,bench_idle_end_ns,88916.7
mbf_top,bench_idle_start_ns,11890.9
mbf_top,bench_workload_end_ns,382898
mbf_top,bench_workload_start_ns,65071.5
mbf_top,cell_area_um2,410156
mbf_top,core_area_um2,1.15198e+07
mbf_top,die_area_um2,1.18366e+07
mbf_top,excepted_endpoints,18
mbf_top,exceptions,6
mbf_top,hold_slack_ns,0.066952
mbf_top,max_delays_ns,9.615
mbf_top,period_ns,9.615
mbf_top,power_mw,66.4609
mbf_top,setup_slack_ns,0.339069
mbf_top,synth_cells,14514
mbf_top,timed_endpoints,20047
mbf_top,wire_length_um,2.52079e+06
mbf_top_120,bench_cycles_per_sample_period,8
mbf_top_120,bench_idle_end_ns,77270.7
mbf_top_120,bench_idle_start_ns,10507
mbf_top_120,bench_workload_end_ns,332085
mbf_top_120,bench_workload_start_ns,56602.4
mbf_top_120,cell_area_um2,432515
mbf_top_120,core_area_um2,1.15198e+07
mbf_top_120,die_area_um2,1.18366e+07
mbf_top_120,excepted_endpoints,22
mbf_top_120,exceptions,6
mbf_top_120,hold_slack_ns,0.062827
mbf_top_120,max_delays_ns,8.333
mbf_top_120,period_ns,8.333
mbf_top_120,power_mw,64.5635
mbf_top_120,setup_slack_ns,0.287242
mbf_top_120,synth_cells,15024
mbf_top_120,timed_endpoints,21093
mbf_top_120,wire_length_um,2.67003e+06
mbf_top_eco1,bench_cycles_per_sample_period,8
mbf_top_eco1,bench_idle_end_ns,89147.5
mbf_top_eco1,bench_idle_start_ns,12121.7
mbf_top_eco1,bench_workload_end_ns,383128
mbf_top_eco1,bench_workload_start_ns,65302.3
mbf_top_eco1,cell_area_um2,413444
mbf_top_eco1,core_area_um2,1.15198e+07
mbf_top_eco1,die_area_um2,1.18366e+07
mbf_top_eco1,excepted_endpoints,22
mbf_top_eco1,exceptions,6
mbf_top_eco1,hold_slack_ns,0.067087
mbf_top_eco1,max_delays_ns,9.615
mbf_top_eco1,period_ns,9.615
mbf_top_eco1,power_mw,67.4673
mbf_top_eco1,setup_slack_ns,0.292936
mbf_top_eco1,synth_cells,14624
mbf_top_eco1,timed_endpoints,20157
mbf_top_eco1,wire_length_um,2.6375e+06
mbf_top_eco2,bench_cycles_per_sample_period,8
mbf_top_eco2,bench_idle_end_ns,89147.5
mbf_top_eco2,bench_idle_start_ns,12121.7
mbf_top_eco2,bench_workload_end_ns,383128
mbf_top_eco2,bench_workload_start_ns,65302.3
mbf_top_eco2,cell_area_um2,413444
mbf_top_eco2,core_area_um2,1.15198e+07
mbf_top_eco2,die_area_um2,1.18366e+07
mbf_top_eco2,excepted_endpoints,22
mbf_top_eco2,exceptions,6
mbf_top_eco2,hold_slack_ns,0.067087
mbf_top_eco2,max_delays_ns,9.615
mbf_top_eco2,period_ns,9.615
mbf_top_eco2,power_mw,67.4673
mbf_top_eco2,setup_slack_ns,0.292936
mbf_top_eco2,synth_cells,14624
mbf_top_eco2,timed_endpoints,20157
mbf_top_eco2,wire_length_um,2.6375e+06
mbf_top_eco3,bench_cycles_per_sample_period,8
mbf_top_eco3,bench_idle_end_ns,89147.5
mbf_top_eco3,bench_idle_start_ns,12121.7
mbf_top_eco3,bench_workload_end_ns,383128
mbf_top_eco3,bench_workload_start_ns,65302.3
mbf_top_eco3,cell_area_um2,422300
mbf_top_eco3,core_area_um2,1.15198e+07
mbf_top_eco3,die_area_um2,1.18366e+07
mbf_top_eco3,excepted_endpoints,22
mbf_top_eco3,exceptions,6
mbf_top_eco3,hold_slack_ns,0.067995
mbf_top_eco3,max_delays_ns,9.615
mbf_top_eco3,period_ns,9.615
mbf_top_eco3,power_mw,55.3035
mbf_top_eco3,setup_slack_ns,0.404455
mbf_top_eco3,synth_cells,14624
mbf_top_eco3,timed_endpoints,20157
mbf_top_eco3,wire_length_um,2.69308e+06
mbf_top_eco4,bench_cycles_per_sample_period,8
mbf_top_eco4,bench_idle_end_ns,89147.5
mbf_top_eco4,bench_idle_start_ns,12121.7
mbf_top_eco4,bench_workload_end_ns,383128
mbf_top_eco4,bench_workload_start_ns,65302.3
mbf_top_eco4,cell_area_um2,417258
mbf_top_eco4,core_area_um2,1.15198e+07
mbf_top_eco4,die_area_um2,1.18366e+07
mbf_top_eco4,excepted_endpoints,22
mbf_top_eco4,exceptions,6
mbf_top_eco4,hold_slack_ns,0.064608
mbf_top_eco4,max_delays_ns,9.615
mbf_top_eco4,period_ns,9.615
mbf_top_eco4,power_mw,55.6693
mbf_top_eco4,setup_slack_ns,0.570706
mbf_top_eco4,synth_cells,14742
mbf_top_eco4,timed_endpoints,20173
mbf_top_eco4,wire_length_um,2.61096e+06
mbf_top_lp,bench_cycles_per_sample_period,8
mbf_top_lp,bench_idle_end_ns,89147.5
mbf_top_lp,bench_idle_start_ns,12121.7
mbf_top_lp,bench_workload_end_ns,383128
mbf_top_lp,bench_workload_start_ns,65302.3
mbf_top_lp,cell_area_um2,413444
mbf_top_lp,core_area_um2,1.15198e+07
mbf_top_lp,die_area_um2,1.18366e+07
mbf_top_lp,excepted_endpoints,22
mbf_top_lp,exceptions,6
mbf_top_lp,hold_slack_ns,0.067087
mbf_top_lp,max_delays_ns,9.615
mbf_top_lp,period_ns,9.615
mbf_top_lp,power_mw,55.23
mbf_top_lp,setup_slack_ns,0.292936
mbf_top_lp,synth_cells,14624
mbf_top_lp,timed_endpoints,20157
mbf_top_lp,wire_length_um,2.6375e+06
