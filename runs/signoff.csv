name,figure,value
bsc_tile,bench_regen_cycles,256
bsc_tile,bench_strobe_latency_cycles,11
bsc_tile,bench_traffic_end_ns,499
bsc_tile,bench_traffic_start_ns,434
bsc_tile,cell_area_um2,100697
bsc_tile,core_area_um2,151495
bsc_tile,die_area_um2,166054
bsc_tile,excepted_endpoints,20
bsc_tile,exceptions,8
bsc_tile,hold_slack_ns,0.074556
bsc_tile,max_delays_ns,12
bsc_tile,period_ns,7.52
bsc_tile,power_mw,2.95037
bsc_tile,setup_slack_ns,0.756756
bsc_tile,synth_cells,8414
bsc_tile,timed_endpoints,1505
bsc_tile,wire_length_um,225645
bsc_top,bench_regen_cycles,256
bsc_top,bench_strobe_latency_cycles,11
bsc_top,bench_traffic_end_ns,499
bsc_top,bench_traffic_start_ns,434
bsc_top,cell_area_um2,261978
bsc_top,core_area_um2,2.63281e+06
bsc_top,die_area_um2,2.70364e+06
bsc_top,excepted_endpoints,2210
bsc_top,exceptions,16
bsc_top,hold_slack_ns,0.041462
bsc_top,max_delays_ns,41.52
bsc_top,period_ns,7.52
bsc_top,power_mw,23.2406
bsc_top,setup_slack_ns,0.173843
bsc_top,synth_cells,7918
bsc_top,timed_endpoints,13354
bsc_top,wire_length_um,1.68169e+06
