name,figure,value
oarlock,bench_cycles,3000
oarlock,bench_line_rate,1
oarlock,bench_release_latency,5
oarlock,bench_request_rate,1
oarlock,bench_response_rate,1
oarlock,bench_verdict_latency,6
oarlock,cell_area_um2,17781.3
oarlock,core_area_um2,52113.1
oarlock,die_area_um2,54131.9
oarlock,excepted_endpoints,628
oarlock,exceptions,8
oarlock,hold_slack_ns,0.008752
oarlock,max_delays_ns,5.476
oarlock,period_ns,0.952
oarlock,power_mw,149.714
oarlock,setup_slack_ns,0.025031
oarlock,synth_cells,97819
oarlock,timed_endpoints,100759
oarlock,wire_length_um,1.20732e+06
oarlock_1200,bench_cycles,3000
oarlock_1200,bench_line_rate,1
oarlock_1200,bench_release_latency,5
oarlock_1200,bench_request_rate,1
oarlock_1200,bench_response_rate,1
oarlock_1200,bench_verdict_latency,6
oarlock_1200,cell_area_um2,17803.3
oarlock_1200,core_area_um2,52113.1
oarlock_1200,die_area_um2,54131.9
oarlock_1200,excepted_endpoints,628
oarlock_1200,exceptions,8
oarlock_1200,hold_slack_ns,0.004721
oarlock_1200,max_delays_ns,5.417
oarlock_1200,period_ns,0.833
oarlock_1200,power_mw,169.766
oarlock_1200,setup_slack_ns,0.008504
oarlock_1200,synth_cells,98087
oarlock_1200,timed_endpoints,100759
oarlock_1200,wire_length_um,1.19482e+06
oarlock_dense,bench_cycles,3000
oarlock_dense,bench_line_rate,1
oarlock_dense,bench_release_latency,5
oarlock_dense,bench_request_rate,1
oarlock_dense,bench_response_rate,1
oarlock_dense,bench_verdict_latency,6
oarlock_dense,cell_area_um2,17652.2
oarlock_dense,core_area_um2,46098.5
oarlock_dense,die_area_um2,47998.5
oarlock_dense,excepted_endpoints,628
oarlock_dense,exceptions,8
oarlock_dense,hold_slack_ns,0.009825
oarlock_dense,max_delays_ns,5.476
oarlock_dense,period_ns,0.952
oarlock_dense,power_mw,148.12
oarlock_dense,setup_slack_ns,0.024417
oarlock_dense,synth_cells,97819
oarlock_dense,timed_endpoints,100759
oarlock_dense,wire_length_um,1.15129e+06
oarlock_eco,bench_cycles,3000
oarlock_eco,bench_line_rate,1
oarlock_eco,bench_release_latency,5
oarlock_eco,bench_request_rate,1
oarlock_eco,bench_response_rate,1
oarlock_eco,bench_verdict_latency,6
oarlock_eco,cell_area_um2,17798.7
oarlock_eco,core_area_um2,52113.1
oarlock_eco,die_area_um2,54131.9
oarlock_eco,eco_touched_cells,464
oarlock_eco,excepted_endpoints,628
oarlock_eco,exceptions,8
oarlock_eco,hold_slack_ns,0.008734
oarlock_eco,max_delays_ns,5.476
oarlock_eco,period_ns,0.952
oarlock_eco,power_mw,149.849
oarlock_eco,setup_slack_ns,0.025738
oarlock_eco,synth_cells,97819
oarlock_eco,timed_endpoints,100759
oarlock_eco,wire_length_um,1.21632e+06
