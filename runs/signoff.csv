name,figure,value
xbar_tile,bench_accepted_flits_port0,3000
xbar_tile,bench_accepted_flits_port1,3000
xbar_tile,bench_accepted_flits_port2,3000
xbar_tile,bench_accepted_flits_port3,3000
xbar_tile,bench_accepted_flits_port4,3000
xbar_tile,bench_accepted_flits_port5,3000
xbar_tile,bench_accepted_flits_port6,3000
xbar_tile,bench_accepted_flits_port7,3000
xbar_tile,bench_bypass_latency_cycles,6
xbar_tile,bench_cycles,3413
xbar_tile,bench_throughput_gbps,512
xbar_tile,bench_traffic_end_ns,3032
xbar_tile,bench_traffic_start_ns,32
xbar_tile,cell_area_um2,3165.22
xbar_tile,core_area_um2,5373.02
xbar_tile,die_area_um2,5535.73
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.010176
xbar_tile,period_ns,1
xbar_tile,power_mw,5.0552
xbar_tile,setup_slack_ns,0.059817
xbar_tile,synth_cells,11342
xbar_tile,timed_endpoints,24176
xbar_tile,wire_length_um,135179
xbar_top,bench_accepted_flits_port0,3000
xbar_top,bench_accepted_flits_port1,3000
xbar_top,bench_accepted_flits_port2,3000
xbar_top,bench_accepted_flits_port3,3000
xbar_top,bench_accepted_flits_port4,3000
xbar_top,bench_accepted_flits_port5,3000
xbar_top,bench_accepted_flits_port6,3000
xbar_top,bench_accepted_flits_port7,3000
xbar_top,bench_bypass_latency_cycles,6
xbar_top,bench_cycles,3413
xbar_top,bench_throughput_gbps,512
xbar_top,bench_traffic_end_ns,3032
xbar_top,bench_traffic_start_ns,32
xbar_top,cell_area_um2,2128.39
xbar_top,core_area_um2,59612.6
xbar_top,die_area_um2,60197.4
xbar_top,excepted_endpoints,8
xbar_top,exceptions,6
xbar_top,hold_slack_ns,0.011172
xbar_top,max_delays_ns,1
xbar_top,period_ns,1
xbar_top,power_mw,51.8881
xbar_top,setup_slack_ns,0.074272
xbar_top,synth_cells,9332
xbar_top,timed_endpoints,21362
xbar_top,wire_length_um,438338
