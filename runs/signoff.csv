name,figure,value
pve_lane,bench_cycles,78376
pve_lane,bench_header_pdu_cycles,2
pve_lane,bench_lane_gbps,140.81
pve_lane,bench_lookup_cycles,5
pve_lane,cell_area_um2,7524.97
pve_lane,core_area_um2,15971.9
pve_lane,die_area_um2,16532.7
pve_lane,excepted_endpoints,0
pve_lane,exceptions,2
pve_lane,hold_slack_ns,0.006144
pve_lane,period_ns,0.909
pve_lane,power_mw,18.6131
pve_lane,setup_slack_ns,0.018569
pve_lane,synth_cells,32315
pve_lane,timed_endpoints,53426
pve_lane,wire_length_um,309623
pve_lane_eco,bench_cycles,78376
pve_lane_eco,bench_header_pdu_cycles,2
pve_lane_eco,bench_lane_gbps,140.81
pve_lane_eco,bench_lookup_cycles,5
pve_lane_eco,cell_area_um2,7795.4
pve_lane_eco,core_area_um2,15971.9
pve_lane_eco,die_area_um2,16532.7
pve_lane_eco,excepted_endpoints,0
pve_lane_eco,exceptions,2
pve_lane_eco,hold_slack_ns,0.006101
pve_lane_eco,period_ns,0.909
pve_lane_eco,power_mw,19.7654
pve_lane_eco,setup_slack_ns,0.018602
pve_lane_eco,synth_cells,32021
pve_lane_eco,timed_endpoints,53446
pve_lane_eco,wire_length_um,338639
pve_top,bench_cycles,78376
pve_top,bench_header_pdu_cycles,2
pve_top,bench_lane_gbps,140.81
pve_top,bench_lookup_cycles,5
pve_top,cell_area_um2,5358.37
pve_top,core_area_um2,124366
pve_top,die_area_um2,125940
pve_top,excepted_endpoints,368
pve_top,exceptions,14
pve_top,hold_slack_ns,0.007711
pve_top,max_delays_ns,0.8
pve_top,period_ns,0.909
pve_top,power_mw,103.944
pve_top,setup_slack_ns,0.017438
pve_top,synth_cells,26323
pve_top,timed_endpoints,26734
pve_top,wire_length_um,884436
pve_top_eco,bench_cycles,78376
pve_top_eco,bench_header_pdu_cycles,2
pve_top_eco,bench_lane_gbps,140.81
pve_top_eco,bench_lookup_cycles,5
pve_top_eco,cell_area_um2,5358.37
pve_top_eco,core_area_um2,124366
pve_top_eco,die_area_um2,125940
pve_top_eco,excepted_endpoints,368
pve_top_eco,exceptions,14
pve_top_eco,hold_slack_ns,0.007711
pve_top_eco,max_delays_ns,0.8
pve_top_eco,period_ns,0.909
pve_top_eco,power_mw,109.735
pve_top_eco,setup_slack_ns,0.017438
pve_top_eco,synth_cells,26323
pve_top_eco,timed_endpoints,26734
pve_top_eco,wire_length_um,884436
