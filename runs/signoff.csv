name,figure,value
trieste_mps,bench_gbps,14.401
trieste_mps,bench_idle_read_latency_cycles,8
trieste_mps,cell_area_um2,15723.2
trieste_mps,core_area_um2,37167.8
trieste_mps,die_area_um2,38954.3
trieste_mps,excepted_endpoints,24
trieste_mps,exceptions,8
trieste_mps,hold_slack_ns,0.007953
trieste_mps,max_delays_ns,1.111
trieste_mps,period_ns,1.111
trieste_mps,power_mw,76.0927
trieste_mps,setup_slack_ns,0.057206
trieste_mps,synth_cells,90344
trieste_mps,timed_endpoints,85346
trieste_mps,wire_length_um,1.12009e+06
