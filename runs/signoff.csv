name,figure,value
evb_slice,bench_latency_ns,20.964
evb_slice,bench_max_latency_ns,20.964
evb_slice,bench_throughput_gbps,199.94
evb_slice,bench_window_end_ns,5323.2
evb_slice,bench_window_start_ns,1323.2
evb_slice,cell_area_um2,19941.7
evb_slice,core_area_um2,60177.7
evb_slice,die_area_um2,62443.8
evb_slice,excepted_endpoints,2936
evb_slice,exceptions,27
evb_slice,hold_slack_ns,0.004104
evb_slice,max_delays_ns,9.7889
evb_slice,period_ns,0.8889
evb_slice,power_mw,120.954
evb_slice,setup_slack_ns,0.006079
evb_slice,synth_cells,103906
evb_slice,timed_endpoints,138411
evb_slice,wire_length_um,1.44044e+06
