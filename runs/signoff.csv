name,figure,value
dpd,bench_cycles,43976
dpd,bench_latency_cycles,82
dpd,bench_throughput_msps,1106.19
dpd,bench_workload_end_ns,25671.8
dpd,bench_workload_start_ns,17804.3
dpd,cell_area_um2,7986.38
dpd,core_area_um2,21499.1
dpd,die_area_um2,22633.4
dpd,excepted_endpoints,370
dpd,exceptions,18
dpd,hold_slack_ns,0.005048
dpd,latency_spread_cycles,0
dpd,max_delays_ns,2.71267
dpd,period_ns,0.904224
dpd,power_mw,48.5528
dpd,setup_slack_ns,0.099919
dpd,synth_cells,52981
dpd,timed_endpoints,26146
dpd,wire_length_um,242658
dpd_1228,bench_cycles,47482
dpd_1228,bench_latency_cycles,82
dpd_1228,bench_saturation_visible_cycles,6
dpd_1228,bench_throughput_msps,1231.53
dpd_1228,bench_workload_end_ns,24277.2
dpd_1228,bench_workload_start_ns,17210.3
dpd_1228,cell_area_um2,8153.52
dpd_1228,core_area_um2,21499.1
dpd_1228,die_area_um2,22633.4
dpd_1228,excepted_endpoints,374
dpd_1228,exceptions,18
dpd_1228,hold_slack_ns,0.012005
dpd_1228,latency_spread_cycles,0
dpd_1228,max_delays_ns,2.62225
dpd_1228,period_ns,0.813802
dpd_1228,power_mw,54.2123
dpd_1228,setup_slack_ns,0.012186
dpd_1228,synth_cells,53022
dpd_1228,timed_endpoints,26218
dpd_1228,wire_length_um,253647
dpd_eco1,bench_cycles,43976
dpd_eco1,bench_latency_cycles,82
dpd_eco1,bench_throughput_msps,1106.19
dpd_eco1,bench_workload_end_ns,25671.8
dpd_eco1,bench_workload_start_ns,17804.3
dpd_eco1,cell_area_um2,8051.92
dpd_eco1,core_area_um2,21499.1
dpd_eco1,die_area_um2,22633.4
dpd_eco1,excepted_endpoints,370
dpd_eco1,exceptions,18
dpd_eco1,hold_slack_ns,0.011306
dpd_eco1,latency_spread_cycles,0
dpd_eco1,max_delays_ns,2.71267
dpd_eco1,period_ns,0.904224
dpd_eco1,power_mw,48.6798
dpd_eco1,setup_slack_ns,0.100425
dpd_eco1,synth_cells,52981
dpd_eco1,timed_endpoints,26146
dpd_eco1,wire_length_um,243556
dpd_eco2,bench_cycles,43976
dpd_eco2,bench_latency_cycles,82
dpd_eco2,bench_saturation_visible_cycles,6
dpd_eco2,bench_throughput_msps,1106.19
dpd_eco2,bench_workload_end_ns,25671.8
dpd_eco2,bench_workload_start_ns,17804.3
dpd_eco2,cell_area_um2,8090.38
dpd_eco2,core_area_um2,21499.1
dpd_eco2,die_area_um2,22633.4
dpd_eco2,excepted_endpoints,374
dpd_eco2,exceptions,18
dpd_eco2,hold_slack_ns,0.012005
dpd_eco2,latency_spread_cycles,0
dpd_eco2,max_delays_ns,2.71267
dpd_eco2,period_ns,0.904224
dpd_eco2,power_mw,48.7364
dpd_eco2,setup_slack_ns,0.100345
dpd_eco2,synth_cells,53064
dpd_eco2,timed_endpoints,26182
dpd_eco2,wire_length_um,246475
dpd_eco3,bench_cycles,43976
dpd_eco3,bench_latency_cycles,82
dpd_eco3,bench_saturation_visible_cycles,6
dpd_eco3,bench_throughput_msps,1106.19
dpd_eco3,bench_workload_end_ns,25671.8
dpd_eco3,bench_workload_start_ns,17804.3
dpd_eco3,cell_area_um2,8153.52
dpd_eco3,core_area_um2,21499.1
dpd_eco3,die_area_um2,22633.4
dpd_eco3,excepted_endpoints,374
dpd_eco3,exceptions,18
dpd_eco3,hold_slack_ns,0.012005
dpd_eco3,latency_spread_cycles,0
dpd_eco3,max_delays_ns,2.71267
dpd_eco3,period_ns,0.904224
dpd_eco3,power_mw,48.854
dpd_eco3,setup_slack_ns,0.100108
dpd_eco3,synth_cells,53022
dpd_eco3,timed_endpoints,26218
dpd_eco3,wire_length_um,253647
