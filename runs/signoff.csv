name,figure,value
oarlock,bench_cycles,3000
oarlock,bench_line_rate,1
oarlock,bench_release_latency,5
oarlock,bench_request_rate,1
oarlock,bench_response_rate,1
oarlock,bench_verdict_latency,6
oarlock,cell_area_um2,17730.7
oarlock,core_area_um2,52113.1
oarlock,die_area_um2,54131.9
oarlock,excepted_endpoints,628
oarlock,exceptions,8
oarlock,hold_slack_ns,0.009624
oarlock,max_delays_ns,5.476
oarlock,period_ns,0.952
oarlock,power_mw,149.12
oarlock,setup_slack_ns,0.040446
oarlock,synth_cells,97718
oarlock,timed_endpoints,100759
oarlock,wire_length_um,1.20945e+06
