name,figure,value
dolphin_psb,bench_cycles,3586
dolphin_psb,bench_latency_cycles,11
dolphin_psb,bench_port_gbps,25.6
dolphin_psb,bench_workload_end_ns,4418.2
dolphin_psb,bench_workload_start_ns,1918.2
dolphin_psb,cell_area_um2,10152.7
dolphin_psb,core_area_um2,268514
dolphin_psb,die_area_um2,268514
dolphin_psb,excepted_endpoints,50
dolphin_psb,exceptions,8
dolphin_psb,hold_slack_ns,0.010775
dolphin_psb,max_delays_ns,11.25
dolphin_psb,period_ns,1.25
dolphin_psb,power_mw,466.265
dolphin_psb,setup_slack_ns,0.057122
dolphin_psb,synth_cells,23954
dolphin_psb,timed_endpoints,48116
dolphin_psb,wire_length_um,3.24129e+06
dolphin_psb_eco,bench_cycles,3586
dolphin_psb_eco,bench_latency_cycles,11
dolphin_psb_eco,bench_port_gbps,25.6
dolphin_psb_eco,bench_workload_end_ns,4418.2
dolphin_psb_eco,bench_workload_start_ns,1918.2
dolphin_psb_eco,cell_area_um2,9441.13
dolphin_psb_eco,core_area_um2,268269
dolphin_psb_eco,die_area_um2,268269
dolphin_psb_eco,excepted_endpoints,50
dolphin_psb_eco,exceptions,8
dolphin_psb_eco,hold_slack_ns,0.01077
dolphin_psb_eco,max_delays_ns,11.25
dolphin_psb_eco,period_ns,1.25
dolphin_psb_eco,power_mw,460.71
dolphin_psb_eco,setup_slack_ns,0.068888
dolphin_psb_eco,synth_cells,23600
dolphin_psb_eco,timed_endpoints,47668
dolphin_psb_eco,wire_length_um,3.23121e+06
psb_port,bench_cycles,3586
psb_port,bench_latency_cycles,11
psb_port,bench_port_gbps,25.6
psb_port,bench_workload_end_ns,4418.2
psb_port,bench_workload_start_ns,1918.2
psb_port,cell_area_um2,5299.26
psb_port,core_area_um2,21640.1
psb_port,die_area_um2,22291
psb_port,excepted_endpoints,1172
psb_port,exceptions,24
psb_port,hold_slack_ns,0.013144
psb_port,max_delays_ns,11.25
psb_port,period_ns,1.25
psb_port,power_mw,46.8058
psb_port,setup_slack_ns,0.079467
psb_port,synth_cells,24766
psb_port,timed_endpoints,30353
psb_port,wire_length_um,374508
psb_port_eco,bench_cycles,3586
psb_port_eco,bench_latency_cycles,11
psb_port_eco,bench_port_gbps,25.6
psb_port_eco,bench_workload_end_ns,4418.2
psb_port_eco,bench_workload_start_ns,1918.2
psb_port_eco,cell_area_um2,5278.5
psb_port_eco,core_area_um2,21611.4
psb_port_eco,die_area_um2,22262
psb_port_eco,excepted_endpoints,1172
psb_port_eco,exceptions,24
psb_port_eco,hold_slack_ns,0.012466
psb_port_eco,max_delays_ns,11.25
psb_port_eco,period_ns,1.25
psb_port_eco,power_mw,46.7535
psb_port_eco,setup_slack_ns,0.087408
psb_port_eco,synth_cells,24637
psb_port_eco,timed_endpoints,30360
psb_port_eco,wire_length_um,380108
