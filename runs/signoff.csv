name,figure,value
ide_lane,bench_flit_mbps,9143
ide_lane,bench_latency_cycles,37
ide_lane,cell_area_um2,6281.72
ide_lane,core_area_um2,15436.4
ide_lane,die_area_um2,16148.2
ide_lane,excepted_endpoints,7882
ide_lane,exceptions,8
ide_lane,hold_slack_ns,0.007497
ide_lane,max_delays_ns,6
ide_lane,period_ns,1
ide_lane,power_mw,85.0511
ide_lane,setup_slack_ns,0.024251
ide_lane,synth_cells,46019
ide_lane,timed_endpoints,27067
ide_lane,wire_length_um,314702
