name,figure,value
iso_tile,bench_latency_max_cycles,33
iso_tile,bench_latency_min_cycles,33
iso_tile,bench_region_interval_cycles,8
iso_tile,cell_area_um2,2819.22
iso_tile,core_area_um2,4541.09
iso_tile,die_area_um2,4776.55
iso_tile,excepted_endpoints,0
iso_tile,exceptions,1
iso_tile,hold_slack_ns,0.01045
iso_tile,period_ns,0.891
iso_tile,power_mw,5.2215
iso_tile,setup_slack_ns,0.053016
iso_tile,synth_cells,16105
iso_tile,timed_endpoints,12908
iso_tile,wire_length_um,84905.2
iso_top,bench_latency_max_cycles,33
iso_top,bench_latency_min_cycles,33
iso_top,bench_region_interval_cycles,8
iso_top,cell_area_um2,7370.54
iso_top,core_area_um2,82696
iso_top,die_area_um2,83381.9
iso_top,excepted_endpoints,1770
iso_top,exceptions,16
iso_top,hold_slack_ns,0.013415
iso_top,latency_spread_cycles,0
iso_top,max_delays_ns,2.673
iso_top,period_ns,0.891
iso_top,power_mw,115.354
iso_top,setup_slack_ns,0.061688
iso_top,synth_cells,32476
iso_top,timed_endpoints,49262
iso_top,wire_length_um,571666
