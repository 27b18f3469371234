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
iso_tile,power_mw,8.03095
iso_tile,setup_slack_ns,0.044721
iso_tile,synth_cells,16105
iso_tile,timed_endpoints,12908
iso_tile,wire_length_um,83936.7
