name,figure,value
iso_tile,bench_latency_max_cycles,33
iso_tile,bench_latency_min_cycles,33
iso_tile,bench_region_interval_cycles,8
iso_tile,cell_area_um2,2733.41
iso_tile,core_area_um2,4541.09
iso_tile,die_area_um2,4776.55
iso_tile,excepted_endpoints,0
iso_tile,exceptions,1
iso_tile,hold_slack_ns,0.006985
iso_tile,period_ns,0.891
iso_tile,power_mw,8.02368
iso_tile,setup_slack_ns,0.044721
iso_tile,synth_cells,16105
iso_tile,timed_endpoints,12908
iso_tile,wire_length_um,83936.7
iso_top,bench_latency_max_cycles,33
iso_top,bench_latency_min_cycles,33
iso_top,bench_region_interval_cycles,8
iso_top,cell_area_um2,6463.62
iso_top,core_area_um2,82696
iso_top,die_area_um2,83381.9
iso_top,excepted_endpoints,1290
iso_top,exceptions,16
iso_top,hold_slack_ns,0.010502
iso_top,latency_spread_cycles,0
iso_top,max_delays_ns,2.673
iso_top,period_ns,0.891
iso_top,power_mw,141.155
iso_top,setup_slack_ns,0.078122
iso_top,synth_cells,30481
iso_top,timed_endpoints,47402
iso_top,wire_length_um,495085
iso_top_pt_min,bench_latency_max_cycles,33
iso_top_pt_min,bench_latency_min_cycles,33
iso_top_pt_min,bench_region_interval_cycles,8
iso_top_pt_min,cell_area_um2,6991.36
iso_top_pt_min,core_area_um2,82696
iso_top_pt_min,die_area_um2,83381.9
iso_top_pt_min,excepted_endpoints,1770
iso_top_pt_min,exceptions,16
iso_top_pt_min,hold_slack_ns,0.010952
iso_top_pt_min,latency_spread_cycles,0
iso_top_pt_min,max_delays_ns,2.673
iso_top_pt_min,period_ns,0.891
iso_top_pt_min,power_mw,137.579
iso_top_pt_min,setup_slack_ns,0.059051
iso_top_pt_min,start_cells_kept_share,0.996972
iso_top_pt_min,synth_cells,32575
iso_top_pt_min,timed_endpoints,49258
iso_top_pt_min,wire_length_um,597801
