name,figure,value
hornpipe,bench_bist_end_ns,120595
hornpipe,bench_bist_start_ns,19495
hornpipe,bench_passthrough_latency_cycles,3.5
hornpipe,bench_read_interval_cycles,48
hornpipe,bench_read_latency_cycles,5.5
hornpipe,cell_area_um2,681120
hornpipe,core_area_um2,4.22845e+06
hornpipe,die_area_um2,7.73997e+06
hornpipe,excepted_endpoints,1546
hornpipe,exceptions,13
hornpipe,hold_slack_ns,0.02151
hornpipe,max_delays_ns,10
hornpipe,period_ns,10
hornpipe,power_mw,98.225
hornpipe,setup_slack_ns,0.276889
hornpipe,synth_cells,25328
hornpipe,timed_endpoints,47215
hornpipe,wire_length_um,3.3209e+06
