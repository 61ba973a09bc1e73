name,figure,value
lpc,bench_read_cycles_per_pair,4
lpc,bench_second_fetch_cycles,2
lpc,bench_write_cycles_per_pair,4
lpc,bench_write_latency_cycles,7
lpc,cell_area_um2,14264.6
lpc,core_area_um2,93498.3
lpc,die_area_um2,96100
lpc,excepted_endpoints,34
lpc,exceptions,11
lpc,hold_slack_ns,0.006164
lpc,max_delays_ns,6.363
lpc,period_ns,0.909
lpc,power_mw,142.736
lpc,setup_slack_ns,0.06799
lpc,synth_cells,68098
lpc,timed_endpoints,108392
lpc,wire_length_um,1.30917e+06
