name,figure,value
louvar_pg,bench_cycles,2311
louvar_pg,bench_latency_cycles,34
louvar_pg,bench_plane_gbps,435.37
louvar_pg,bench_uniform_gbps,410.43
louvar_pg,bench_window_end_ns,3391.8
louvar_pg,bench_window_start_ns,1886.5
louvar_pg,cell_area_um2,3295.6
louvar_pg,core_area_um2,16325.3
louvar_pg,die_area_um2,16891.2
louvar_pg,excepted_endpoints,0
louvar_pg,exceptions,1
louvar_pg,hold_slack_ns,0.011406
louvar_pg,period_ns,1.176
louvar_pg,power_mw,22.5109
louvar_pg,setup_slack_ns,0.169605
louvar_pg,synth_cells,16458
louvar_pg,timed_endpoints,28738
louvar_pg,wire_length_um,119566
louvar_sch,bench_cycles,2311
louvar_sch,bench_latency_cycles,34
louvar_sch,bench_plane_gbps,435.37
louvar_sch,bench_uniform_gbps,410.43
louvar_sch,bench_window_end_ns,3391.8
louvar_sch,bench_window_start_ns,1886.5
louvar_sch,cell_area_um2,4858.41
louvar_sch,core_area_um2,128877
louvar_sch,die_area_um2,132480
louvar_sch,excepted_endpoints,3107
louvar_sch,exceptions,24
louvar_sch,hold_slack_ns,0.00147
louvar_sch,max_delays_ns,16.528
louvar_sch,period_ns,10
louvar_sch,power_mw,198.552
louvar_sch,setup_slack_ns,0.155112
louvar_sch,synth_cells,21280
louvar_sch,timed_endpoints,24526
louvar_sch,wire_length_um,385232
louvar_sch_eco,bench_cycles,2311
louvar_sch_eco,bench_latency_cycles,34
louvar_sch_eco,bench_plane_gbps,435.37
louvar_sch_eco,bench_uniform_gbps,410.43
louvar_sch_eco,bench_window_end_ns,3391.8
louvar_sch_eco,bench_window_start_ns,1886.5
louvar_sch_eco,cell_area_um2,5044.36
louvar_sch_eco,core_area_um2,128877
louvar_sch_eco,die_area_um2,132480
louvar_sch_eco,excepted_endpoints,2764
louvar_sch_eco,exceptions,22
louvar_sch_eco,hold_slack_ns,0.005904
louvar_sch_eco,max_delays_ns,16.528
louvar_sch_eco,period_ns,10
louvar_sch_eco,power_mw,198.951
louvar_sch_eco,setup_slack_ns,0.177824
louvar_sch_eco,synth_cells,21211
louvar_sch_eco,timed_endpoints,24535
louvar_sch_eco,wire_length_um,375068
