name,figure,value
ifec_lane,bench_latency_cycles,15
ifec_lane,bench_latency_duty_cycles,15
ifec_lane,bench_latency_idle_run_cycles,18
ifec_lane,bench_throughput_gbps,235.99
ifec_lane,cell_area_um2,12217.9
ifec_lane,core_area_um2,22920.7
ifec_lane,die_area_um2,23085
ifec_lane,excepted_endpoints,0
ifec_lane,exceptions,1
ifec_lane,hold_slack_ns,0.004929
ifec_lane,period_ns,0.678
ifec_lane,power_mw,105.49
ifec_lane,setup_slack_ns,0.011278
ifec_lane,synth_cells,69223
ifec_lane,timed_endpoints,75613
ifec_lane,wire_length_um,717012
ifec_lane_1600,bench_latency_cycles,15
ifec_lane_1600,bench_latency_duty_cycles,15
ifec_lane_1600,bench_latency_idle_run_cycles,18
ifec_lane_1600,bench_throughput_gbps,256
ifec_lane_1600,cell_area_um2,12316.2
ifec_lane_1600,core_area_um2,22920.7
ifec_lane_1600,die_area_um2,23085
ifec_lane_1600,excepted_endpoints,0
ifec_lane_1600,exceptions,1
ifec_lane_1600,hold_slack_ns,0.00543
ifec_lane_1600,period_ns,0.625
ifec_lane_1600,power_mw,115.951
ifec_lane_1600,setup_slack_ns,0.012031
ifec_lane_1600,synth_cells,69223
ifec_lane_1600,timed_endpoints,75613
ifec_lane_1600,wire_length_um,740384
ifec_top,bench_cycles,3524
ifec_top,bench_latency_cycles,16
ifec_top,bench_latency_duty_cycles,17
ifec_top,bench_throughput_gbps,235.988
ifec_top,cell_area_um2,1987.39
ifec_top,core_area_um2,112475
ifec_top,die_area_um2,112499
ifec_top,excepted_endpoints,13883
ifec_top,exceptions,11
ifec_top,hold_slack_ns,0.006801
ifec_top,max_delays_ns,5.678
ifec_top,period_ns,0.678
ifec_top,power_mw,430.263
ifec_top,setup_slack_ns,0.041446
ifec_top,synth_cells,9083
ifec_top,timed_endpoints,19826
ifec_top,wire_length_um,169798
ifec_top_1600,bench_cycles,3401
ifec_top_1600,bench_latency_cycles,16
ifec_top_1600,bench_latency_duty_cycles,17
ifec_top_1600,bench_throughput_gbps,256
ifec_top_1600,cell_area_um2,1984.95
ifec_top_1600,core_area_um2,112475
ifec_top_1600,die_area_um2,112499
ifec_top_1600,excepted_endpoints,13883
ifec_top_1600,exceptions,11
ifec_top_1600,hold_slack_ns,0.007024
ifec_top_1600,max_delays_ns,5.625
ifec_top_1600,period_ns,0.625
ifec_top_1600,power_mw,472.684
ifec_top_1600,setup_slack_ns,0.010253
ifec_top_1600,synth_cells,9083
ifec_top_1600,timed_endpoints,19826
ifec_top_1600,wire_length_um,169409
ifec_top_eco1,bench_cycles,3524
ifec_top_eco1,bench_latency_cycles,16
ifec_top_eco1,bench_latency_duty_cycles,17
ifec_top_eco1,bench_throughput_gbps,235.988
ifec_top_eco1,cell_area_um2,1981.52
ifec_top_eco1,core_area_um2,112475
ifec_top_eco1,die_area_um2,112499
ifec_top_eco1,excepted_endpoints,13880
ifec_top_eco1,exceptions,11
ifec_top_eco1,hold_slack_ns,0.006058
ifec_top_eco1,max_delays_ns,5.678
ifec_top_eco1,period_ns,0.678
ifec_top_eco1,power_mw,430.167
ifec_top_eco1,setup_slack_ns,0.044722
ifec_top_eco1,synth_cells,9165
ifec_top_eco1,timed_endpoints,19821
ifec_top_eco1,wire_length_um,167397
