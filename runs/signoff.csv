name,figure,value
hornpipe,bench_bist_end_ns,120595
hornpipe,bench_bist_start_ns,19495
hornpipe,bench_passthrough_latency_cycles,3.5
hornpipe,bench_read_interval_cycles,48
hornpipe,bench_read_latency_cycles,5.5
hornpipe,cell_area_um2,681558
hornpipe,core_area_um2,4.22845e+06
hornpipe,die_area_um2,7.73997e+06
hornpipe,excepted_endpoints,1530
hornpipe,exceptions,13
hornpipe,hold_slack_ns,0.062852
hornpipe,max_delays_ns,10
hornpipe,period_ns,10
hornpipe,power_mw,98.7279
hornpipe,setup_slack_ns,0.280073
hornpipe,synth_cells,25372
hornpipe,timed_endpoints,47203
hornpipe,wire_length_um,3.27674e+06
