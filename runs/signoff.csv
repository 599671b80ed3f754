name,figure,value
srs,bench_cycles,9093
srs,bench_egress_gbps,136
srs,bench_window_end_ns,6667.3
srs,bench_window_start_ns,2902.6
srs,cell_area_um2,33420.6
srs,core_area_um2,88239.5
srs,die_area_um2,89965.9
srs,excepted_endpoints,162
srs,exceptions,17
srs,hold_slack_ns,-0.007342
srs,max_delays_ns,3.941
srs,period_ns,0.941176
srs,power_mw,162.237
srs,setup_slack_ns,0.047557
srs,synth_cells,166146
srs,timed_endpoints,192436
srs,wire_length_um,1.91715e+06
