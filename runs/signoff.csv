name,figure,value
trieste_mps,bench_gbps,14.401
trieste_mps,bench_idle_read_latency_cycles,8
trieste_mps,cell_area_um2,13377.3
trieste_mps,core_area_um2,32392.4
trieste_mps,die_area_um2,34059.7
trieste_mps,excepted_endpoints,24
trieste_mps,exceptions,8
trieste_mps,hold_slack_ns,0.008843
trieste_mps,max_delays_ns,1.111
trieste_mps,period_ns,1.111
trieste_mps,power_mw,63.3248
trieste_mps,setup_slack_ns,0.138742
trieste_mps,synth_cells,73077
trieste_mps,timed_endpoints,87272
trieste_mps,wire_length_um,809689
trieste_mps-metal_eco,bench_gbps,14.401
trieste_mps-metal_eco,bench_idle_read_latency_cycles,8
trieste_mps-metal_eco,cell_area_um2,13172.9
trieste_mps-metal_eco,core_area_um2,32392.4
trieste_mps-metal_eco,die_area_um2,34059.7
trieste_mps-metal_eco,excepted_endpoints,24
trieste_mps-metal_eco,exceptions,8
trieste_mps-metal_eco,hold_slack_ns,0.004671
trieste_mps-metal_eco,max_delays_ns,1.111
trieste_mps-metal_eco,period_ns,1.111
trieste_mps-metal_eco,power_mw,62.5535
trieste_mps-metal_eco,setup_slack_ns,0.136661
trieste_mps-metal_eco,synth_cells,72616
trieste_mps-metal_eco,timed_endpoints,86850
trieste_mps-metal_eco,wire_length_um,793153
trieste_mps_1000,bench_gbps,16
trieste_mps_1000,bench_idle_read_latency_cycles,8
trieste_mps_1000,cell_area_um2,13417.9
trieste_mps_1000,core_area_um2,32433.7
trieste_mps_1000,die_area_um2,34102.4
trieste_mps_1000,excepted_endpoints,24
trieste_mps_1000,exceptions,8
trieste_mps_1000,hold_slack_ns,0.008956
trieste_mps_1000,max_delays_ns,1
trieste_mps_1000,period_ns,1
trieste_mps_1000,power_mw,66.9656
trieste_mps_1000,setup_slack_ns,0.065182
trieste_mps_1000,synth_cells,73037
trieste_mps_1000,timed_endpoints,87448
trieste_mps_1000,wire_length_um,815213
trieste_mps_1000-metal_eco,bench_gbps,16
trieste_mps_1000-metal_eco,bench_idle_read_latency_cycles,8
trieste_mps_1000-metal_eco,cell_area_um2,13135.2
trieste_mps_1000-metal_eco,core_area_um2,32433.7
trieste_mps_1000-metal_eco,die_area_um2,34102.4
trieste_mps_1000-metal_eco,excepted_endpoints,24
trieste_mps_1000-metal_eco,exceptions,8
trieste_mps_1000-metal_eco,hold_slack_ns,0.008182
trieste_mps_1000-metal_eco,max_delays_ns,1
trieste_mps_1000-metal_eco,period_ns,1
trieste_mps_1000-metal_eco,power_mw,65.9549
trieste_mps_1000-metal_eco,setup_slack_ns,0.089177
trieste_mps_1000-metal_eco,synth_cells,72977
trieste_mps_1000-metal_eco,timed_endpoints,86742
trieste_mps_1000-metal_eco,wire_length_um,759870
trieste_mps_tall,bench_gbps,14.401
trieste_mps_tall,bench_idle_read_latency_cycles,8
trieste_mps_tall,cell_area_um2,13382.4
trieste_mps_tall,core_area_um2,32385.6
trieste_mps_tall,die_area_um2,34054.2
trieste_mps_tall,excepted_endpoints,24
trieste_mps_tall,exceptions,8
trieste_mps_tall,hold_slack_ns,0.008528
trieste_mps_tall,max_delays_ns,1.111
trieste_mps_tall,period_ns,1.111
trieste_mps_tall,power_mw,62.9986
trieste_mps_tall,setup_slack_ns,0.115063
trieste_mps_tall,synth_cells,73077
trieste_mps_tall,timed_endpoints,87188
trieste_mps_tall,wire_length_um,831698
trieste_mps_tall-metal_eco,bench_gbps,14.401
trieste_mps_tall-metal_eco,bench_idle_read_latency_cycles,8
trieste_mps_tall-metal_eco,cell_area_um2,13140.3
trieste_mps_tall-metal_eco,core_area_um2,32385.6
trieste_mps_tall-metal_eco,die_area_um2,34054.2
trieste_mps_tall-metal_eco,excepted_endpoints,24
trieste_mps_tall-metal_eco,exceptions,8
trieste_mps_tall-metal_eco,hold_slack_ns,0.009929
trieste_mps_tall-metal_eco,max_delays_ns,1.111
trieste_mps_tall-metal_eco,period_ns,1.111
trieste_mps_tall-metal_eco,power_mw,62.4321
trieste_mps_tall-metal_eco,setup_slack_ns,0.112411
trieste_mps_tall-metal_eco,synth_cells,72616
trieste_mps_tall-metal_eco,timed_endpoints,86804
trieste_mps_tall-metal_eco,wire_length_um,813177
