name,figure,value
lpc,bench_read_cycles_per_pair,4
lpc,bench_second_fetch_cycles,2
lpc,bench_write_cycles_per_pair,4
lpc,bench_write_latency_cycles,7
lpc,cell_area_um2,14334.4
lpc,core_area_um2,87488.7
lpc,die_area_um2,90000
lpc,excepted_endpoints,34
lpc,exceptions,11
lpc,hold_slack_ns,0.007331
lpc,max_delays_ns,6.363
lpc,period_ns,0.909
lpc,power_mw,142.412
lpc,setup_slack_ns,0.048726
lpc,synth_cells,68098
lpc,timed_endpoints,108392
lpc,wire_length_um,1.29028e+06
lpc-4800,bench_read_cycles_per_pair,4
lpc-4800,bench_second_fetch_cycles,2
lpc-4800,bench_write_cycles_per_pair,4
lpc-4800,bench_write_latency_cycles,7
lpc-4800,cell_area_um2,14467.3
lpc-4800,core_area_um2,87488.7
lpc-4800,die_area_um2,90000
lpc-4800,excepted_endpoints,34
lpc-4800,exceptions,11
lpc-4800,hold_slack_ns,0.006532
lpc-4800,max_delays_ns,5.831
lpc-4800,period_ns,0.833
lpc-4800,power_mw,156.053
lpc-4800,setup_slack_ns,0.054896
lpc-4800,synth_cells,68907
lpc-4800,timed_endpoints,108522
lpc-4800,wire_length_um,1.32858e+06
lpc-4800-lp,bench_read_cycles_per_pair,4
lpc-4800-lp,bench_second_fetch_cycles,2
lpc-4800-lp,bench_write_cycles_per_pair,4
lpc-4800-lp,bench_write_latency_cycles,7
lpc-4800-lp,cell_area_um2,14401.6
lpc-4800-lp,core_area_um2,87488.7
lpc-4800-lp,die_area_um2,90000
lpc-4800-lp,excepted_endpoints,34
lpc-4800-lp,exceptions,11
lpc-4800-lp,hold_slack_ns,0.006354
lpc-4800-lp,max_delays_ns,5.831
lpc-4800-lp,period_ns,0.833
lpc-4800-lp,power_mw,116.222
lpc-4800-lp,setup_slack_ns,0.039962
lpc-4800-lp,synth_cells,68243
lpc-4800-lp,timed_endpoints,108576
lpc-4800-lp,wire_length_um,1.29307e+06
lpc-compact,bench_read_cycles_per_pair,4
lpc-compact,bench_second_fetch_cycles,2
lpc-compact,bench_write_cycles_per_pair,4
lpc-compact,bench_write_latency_cycles,7
lpc-compact,cell_area_um2,14607.7
lpc-compact,core_area_um2,70643.2
lpc-compact,die_area_um2,72900
lpc-compact,excepted_endpoints,34
lpc-compact,exceptions,11
lpc-compact,hold_slack_ns,0.001521
lpc-compact,max_delays_ns,5.831
lpc-compact,period_ns,0.833
lpc-compact,power_mw,117.651
lpc-compact,setup_slack_ns,0.05116
lpc-compact,synth_cells,68243
lpc-compact,timed_endpoints,108576
lpc-compact,wire_length_um,1.46139e+06
lpc-eco,bench_read_cycles_per_pair,4
lpc-eco,bench_second_fetch_cycles,2
lpc-eco,bench_write_cycles_per_pair,4
lpc-eco,bench_write_latency_cycles,7
lpc-eco,cell_area_um2,14559.5
lpc-eco,core_area_um2,87488.7
lpc-eco,die_area_um2,90000
lpc-eco,excepted_endpoints,34
lpc-eco,exceptions,11
lpc-eco,hold_slack_ns,0.007408
lpc-eco,max_delays_ns,6.363
lpc-eco,period_ns,0.909
lpc-eco,power_mw,142.463
lpc-eco,setup_slack_ns,0.048638
lpc-eco,synth_cells,68412
lpc-eco,timed_endpoints,108521
lpc-eco,wire_length_um,1.29705e+06
lpc-metal,bench_read_cycles_per_pair,4
lpc-metal,bench_second_fetch_cycles,2
lpc-metal,bench_write_cycles_per_pair,4
lpc-metal,bench_write_latency_cycles,7
lpc-metal,cell_area_um2,14559.5
lpc-metal,core_area_um2,87488.7
lpc-metal,die_area_um2,90000
lpc-metal,excepted_endpoints,34
lpc-metal,exceptions,11
lpc-metal,hold_slack_ns,0.007409
lpc-metal,max_delays_ns,6.363
lpc-metal,period_ns,0.909
lpc-metal,power_mw,142.474
lpc-metal,setup_slack_ns,0.04864
lpc-metal,synth_cells,68497
lpc-metal,timed_endpoints,108526
lpc-metal,wire_length_um,1.30032e+06
lpc-rel32,bench_read_cycles_per_pair,4
lpc-rel32,bench_second_fetch_cycles,2
lpc-rel32,bench_write_cycles_per_pair,4
lpc-rel32,bench_write_latency_cycles,7
lpc-rel32,cell_area_um2,14827.8
lpc-rel32,core_area_um2,70643.2
lpc-rel32,die_area_um2,72900
lpc-rel32,excepted_endpoints,36
lpc-rel32,exceptions,11
lpc-rel32,hold_slack_ns,0.008159
lpc-rel32,max_delays_ns,5.831
lpc-rel32,period_ns,0.833
lpc-rel32,power_mw,117.525
lpc-rel32,setup_slack_ns,0.050558
lpc-rel32,synth_cells,68796
lpc-rel32,timed_endpoints,108806
lpc-rel32,wire_length_um,1.46899e+06
lpc-repair,bench_read_cycles_per_pair,4
lpc-repair,bench_second_fetch_cycles,2
lpc-repair,bench_write_cycles_per_pair,4
lpc-repair,bench_write_latency_cycles,7
lpc-repair,cell_area_um2,14852.5
lpc-repair,core_area_um2,70643.2
lpc-repair,die_area_um2,72900
lpc-repair,excepted_endpoints,36
lpc-repair,exceptions,11
lpc-repair,hold_slack_ns,0.006125
lpc-repair,max_delays_ns,5.831
lpc-repair,period_ns,0.833
lpc-repair,power_mw,118.156
lpc-repair,setup_slack_ns,0.016518
lpc-repair,synth_cells,69290
lpc-repair,timed_endpoints,108621
lpc-repair,wire_length_um,1.44443e+06
