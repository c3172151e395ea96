name,figure,value
ide_lane,bench_flit_mbps,9143
ide_lane,bench_latency_cycles,37
ide_lane,cell_area_um2,6252.75
ide_lane,core_area_um2,15436.4
ide_lane,die_area_um2,16148.2
ide_lane,excepted_endpoints,6986
ide_lane,exceptions,7
ide_lane,hold_slack_ns,0.005662
ide_lane,max_delays_ns,6
ide_lane,period_ns,1
ide_lane,power_mw,85.01
ide_lane,setup_slack_ns,-0.212687
ide_lane,synth_cells,46008
ide_lane,timed_endpoints,28091
ide_lane,wire_length_um,315071
