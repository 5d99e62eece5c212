name,figure,value
arda_mlse,bench_cycles,82230
arda_mlse,bench_idle_end_ns,3923
arda_mlse,bench_idle_start_ns,1241.3
arda_mlse,bench_locks,8
arda_mlse,bench_measure_end_ns,35254.1
arda_mlse,bench_measure_start_ns,33466.1
arda_mlse,bench_throughput_gbps,894.9
arda_mlse,cell_area_um2,4376.04
arda_mlse,core_area_um2,301711
arda_mlse,die_area_um2,304405
arda_mlse,excepted_endpoints,238
arda_mlse,exceptions,18
arda_mlse,hold_slack_ns,0.00206
arda_mlse,max_delays_ns,10.894
arda_mlse,period_ns,0.894
arda_mlse,power_mw,501.037
arda_mlse,setup_slack_ns,0.090466
arda_mlse,synth_cells,11067
arda_mlse,timed_endpoints,32556
arda_mlse,wire_length_um,613623
arda_mlse_eco,bench_cycles,82331
arda_mlse_eco,bench_idle_end_ns,3923
arda_mlse_eco,bench_idle_start_ns,1241.3
arda_mlse_eco,bench_locks,8
arda_mlse_eco,bench_measure_end_ns,35343.5
arda_mlse_eco,bench_measure_start_ns,33555.5
arda_mlse_eco,bench_throughput_gbps,894.9
arda_mlse_eco,cell_area_um2,4477.45
arda_mlse_eco,core_area_um2,301711
arda_mlse_eco,die_area_um2,304405
arda_mlse_eco,excepted_endpoints,238
arda_mlse_eco,exceptions,18
arda_mlse_eco,hold_slack_ns,0.008928
arda_mlse_eco,max_delays_ns,10.894
arda_mlse_eco,period_ns,0.894
arda_mlse_eco,power_mw,495.961
arda_mlse_eco,setup_slack_ns,0.075067
arda_mlse_eco,synth_cells,11074
arda_mlse_eco,timed_endpoints,32556
arda_mlse_eco,wire_length_um,614817
arda_port,bench_cycles,82230
arda_port,bench_idle_end_ns,3923
arda_port,bench_idle_start_ns,1241.3
arda_port,bench_locks,8
arda_port,bench_measure_end_ns,35254.1
arda_port,bench_measure_start_ns,33466.1
arda_port,bench_throughput_gbps,894.9
arda_port,cell_area_um2,8315.27
arda_port,core_area_um2,15032.1
arda_port,die_area_um2,15590.2
arda_port,excepted_endpoints,446
arda_port,exceptions,20
arda_port,hold_slack_ns,0.013141
arda_port,max_delays_ns,0.894
arda_port,period_ns,0.894
arda_port,power_mw,26.2073
arda_port,setup_slack_ns,0.090439
arda_port,synth_cells,39519
arda_port,timed_endpoints,54578
arda_port,wire_length_um,309889
arda_port_eco,bench_cycles,82331
arda_port_eco,bench_idle_end_ns,3923
arda_port_eco,bench_idle_start_ns,1241.3
arda_port_eco,bench_locks,8
arda_port_eco,bench_measure_end_ns,35343.5
arda_port_eco,bench_measure_start_ns,33555.5
arda_port_eco,bench_throughput_gbps,894.9
arda_port_eco,cell_area_um2,8401.62
arda_port_eco,core_area_um2,15032.1
arda_port_eco,die_area_um2,15590.2
arda_port_eco,excepted_endpoints,446
arda_port_eco,exceptions,20
arda_port_eco,hold_slack_ns,0.013432
arda_port_eco,max_delays_ns,0.894
arda_port_eco,period_ns,0.894
arda_port_eco,power_mw,25.5699
arda_port_eco,setup_slack_ns,0.047685
arda_port_eco,synth_cells,40632
arda_port_eco,timed_endpoints,53510
arda_port_eco,wire_length_um,318840
