name,figure,value
louvar_pg,bench_cycles,2311
louvar_pg,bench_latency_cycles,34
louvar_pg,bench_plane_gbps,435.37
louvar_pg,bench_uniform_gbps,410.43
louvar_pg,bench_window_end_ns,3391.8
louvar_pg,bench_window_start_ns,1886.5
louvar_pg,cell_area_um2,3511.3
louvar_pg,core_area_um2,16325.3
louvar_pg,die_area_um2,16891.2
louvar_pg,excepted_endpoints,0
louvar_pg,exceptions,1
louvar_pg,hold_slack_ns,0.013596
louvar_pg,period_ns,1.176
louvar_pg,power_mw,25.4622
louvar_pg,setup_slack_ns,0.170154
louvar_pg,synth_cells,20273
louvar_pg,timed_endpoints,24521
louvar_pg,wire_length_um,126848
louvar_sch,bench_cycles,2311
louvar_sch,bench_latency_cycles,34
louvar_sch,bench_plane_gbps,435.37
louvar_sch,bench_uniform_gbps,410.43
louvar_sch,bench_window_end_ns,3391.8
louvar_sch,bench_window_start_ns,1886.5
louvar_sch,cell_area_um2,5102.08
louvar_sch,core_area_um2,128877
louvar_sch,die_area_um2,132480
louvar_sch,excepted_endpoints,2728
louvar_sch,exceptions,20
louvar_sch,hold_slack_ns,0.006053
louvar_sch,max_delays_ns,16.528
louvar_sch,period_ns,10
louvar_sch,power_mw,210.9
louvar_sch,setup_slack_ns,0.179978
louvar_sch,synth_cells,22012
louvar_sch,timed_endpoints,24356
louvar_sch,wire_length_um,374095
