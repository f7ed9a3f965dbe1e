name,figure,value
e5_acq,bench_block_cycles,512
e5_acq,bench_capture_end_ns,565355
e5_acq,bench_capture_start_ns,2855
e5_acq,bench_latency_cycles,294
e5_acq,bench_replica_end_ns,573775
e5_acq,bench_replica_start_ns,565795
e5_acq,bench_search_end_ns,866295
e5_acq,bench_search_start_ns,573855
e5_acq,bench_zoom_end_ns,1.16536e+06
e5_acq,bench_zoom_start_ns,867195
e5_acq,cell_area_um2,1.23697e+06
e5_acq,core_area_um2,3.33589e+06
e5_acq,die_area_um2,3.41786e+06
e5_acq,excepted_endpoints,2484
e5_acq,exceptions,18
e5_acq,hold_slack_ns,0.036388
e5_acq,latency_spread_cycles,0
e5_acq,max_delays_ns,68.696
e5_acq,period_ns,8.696
e5_acq,power_mw,43.289
e5_acq,setup_slack_ns,0.018742
e5_acq,synth_cells,121233
e5_acq,timed_endpoints,48877
e5_acq,wire_length_um,4.24795e+06
