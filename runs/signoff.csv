name,figure,value
louvar_pg,bench_cycles,2206
louvar_pg,bench_latency_cycles,34
louvar_pg,bench_plane_gbps,435.37
louvar_pg,bench_uniform_gbps,410.43
louvar_pg,bench_window_end_ns,3126
louvar_pg,bench_window_start_ns,1620.7
louvar_pg,cell_area_um2,3563.41
louvar_pg,core_area_um2,16325.3
louvar_pg,die_area_um2,16891.2
louvar_pg,excepted_endpoints,0
louvar_pg,exceptions,1
louvar_pg,hold_slack_ns,0.0139
louvar_pg,period_ns,1.176
louvar_pg,power_mw,25.95
louvar_pg,setup_slack_ns,0.147481
louvar_pg,synth_cells,20113
louvar_pg,timed_endpoints,24521
louvar_pg,wire_length_um,127049
