name,figure,value
sf_slice,bench_latency_cycles,13
sf_slice,bench_requests_per_cycle,3.582
sf_slice,cell_area_um2,3057.83
sf_slice,core_area_um2,18539.6
sf_slice,die_area_um2,18578.6
sf_slice,excepted_endpoints,0
sf_slice,exceptions,2
sf_slice,hold_slack_ns,0.009168
sf_slice,period_ns,1.176
sf_slice,power_mw,35.5145
sf_slice,setup_slack_ns,0.13946
sf_slice,synth_cells,16757
sf_slice,timed_endpoints,22318
sf_slice,wire_length_um,206828
sf_slice_900,bench_latency_cycles,13
sf_slice_900,bench_requests_per_cycle,3.589
sf_slice_900,cell_area_um2,3123.34
sf_slice_900,core_area_um2,18539.6
sf_slice_900,die_area_um2,18578.6
sf_slice_900,excepted_endpoints,0
sf_slice_900,exceptions,2
sf_slice_900,hold_slack_ns,0.0082
sf_slice_900,period_ns,1.111
sf_slice_900,power_mw,37.6336
sf_slice_900,setup_slack_ns,0.070397
sf_slice_900,synth_cells,16503
sf_slice_900,timed_endpoints,22346
sf_slice_900,wire_length_um,193148
sf_slice_900_eco,bench_latency_cycles,13
sf_slice_900_eco,bench_requests_per_cycle,3.589
sf_slice_900_eco,cell_area_um2,3120.09
sf_slice_900_eco,core_area_um2,18539.6
sf_slice_900_eco,die_area_um2,18578.6
sf_slice_900_eco,excepted_endpoints,0
sf_slice_900_eco,exceptions,2
sf_slice_900_eco,hold_slack_ns,0.008439
sf_slice_900_eco,period_ns,1.111
sf_slice_900_eco,power_mw,37.5715
sf_slice_900_eco,setup_slack_ns,0.032723
sf_slice_900_eco,synth_cells,16583
sf_slice_900_eco,timed_endpoints,22346
sf_slice_900_eco,wire_length_um,197115
sf_slice_eco,bench_latency_cycles,13
sf_slice_eco,bench_requests_per_cycle,3.582
sf_slice_eco,cell_area_um2,3141.54
sf_slice_eco,core_area_um2,18539.6
sf_slice_eco,die_area_um2,18578.6
sf_slice_eco,excepted_endpoints,0
sf_slice_eco,exceptions,2
sf_slice_eco,hold_slack_ns,0.010133
sf_slice_eco,period_ns,1.176
sf_slice_eco,power_mw,35.7012
sf_slice_eco,setup_slack_ns,0.127207
sf_slice_eco,synth_cells,16757
sf_slice_eco,timed_endpoints,22318
sf_slice_eco,wire_length_um,205837
snoop_filter,bench_latency_cycles,13
snoop_filter,bench_requests_per_cycle,3.582
snoop_filter,cell_area_um2,9463.99
snoop_filter,core_area_um2,193642
snoop_filter,die_area_um2,193642
snoop_filter,excepted_endpoints,280
snoop_filter,exceptions,12
snoop_filter,hold_slack_ns,0.007404
snoop_filter,max_delays_ns,52.884
snoop_filter,period_ns,1.176
snoop_filter,power_mw,304.127
snoop_filter,setup_slack_ns,0.048108
snoop_filter,synth_cells,41469
snoop_filter,timed_endpoints,56562
snoop_filter,wire_length_um,1.1442e+06
snoop_filter_900,bench_latency_cycles,13
snoop_filter_900,bench_requests_per_cycle,3.589
snoop_filter_900,cell_area_um2,9696.68
snoop_filter_900,core_area_um2,193642
snoop_filter_900,die_area_um2,193642
snoop_filter_900,excepted_endpoints,280
snoop_filter_900,exceptions,12
snoop_filter_900,hold_slack_ns,0.007431
snoop_filter_900,max_delays_ns,52.624
snoop_filter_900,period_ns,1.111
snoop_filter_900,power_mw,323.894
snoop_filter_900,setup_slack_ns,0.049251
snoop_filter_900,synth_cells,41233
snoop_filter_900,timed_endpoints,56734
snoop_filter_900,wire_length_um,1.17993e+06
snoop_filter_900_eco,bench_latency_cycles,13
snoop_filter_900_eco,bench_requests_per_cycle,3.589
snoop_filter_900_eco,cell_area_um2,9666.48
snoop_filter_900_eco,core_area_um2,193642
snoop_filter_900_eco,die_area_um2,193642
snoop_filter_900_eco,excepted_endpoints,280
snoop_filter_900_eco,exceptions,12
snoop_filter_900_eco,hold_slack_ns,0.007398
snoop_filter_900_eco,max_delays_ns,52.624
snoop_filter_900_eco,period_ns,1.111
snoop_filter_900_eco,power_mw,322.717
snoop_filter_900_eco,setup_slack_ns,0.051508
snoop_filter_900_eco,synth_cells,41018
snoop_filter_900_eco,timed_endpoints,56718
snoop_filter_900_eco,wire_length_um,1.16532e+06
snoop_filter_eco,bench_latency_cycles,13
snoop_filter_eco,bench_requests_per_cycle,3.582
snoop_filter_eco,cell_area_um2,9565.49
snoop_filter_eco,core_area_um2,193642
snoop_filter_eco,die_area_um2,193642
snoop_filter_eco,excepted_endpoints,280
snoop_filter_eco,exceptions,12
snoop_filter_eco,hold_slack_ns,0.009858
snoop_filter_eco,max_delays_ns,52.884
snoop_filter_eco,period_ns,1.176
snoop_filter_eco,power_mw,305.973
snoop_filter_eco,setup_slack_ns,0.028638
snoop_filter_eco,synth_cells,41469
snoop_filter_eco,timed_endpoints,56562
snoop_filter_eco,wire_length_um,1.14655e+06
