name,figure,value
pve_lane,bench_cycles,78376
pve_lane,bench_header_pdu_cycles,2
pve_lane,bench_lane_gbps,140.81
pve_lane,bench_lookup_cycles,5
pve_lane,cell_area_um2,8588.77
pve_lane,core_area_um2,17457.7
pve_lane,die_area_um2,18049.3
pve_lane,excepted_endpoints,0
pve_lane,exceptions,2
pve_lane,hold_slack_ns,0.005634
pve_lane,period_ns,0.909
pve_lane,power_mw,42.3095
pve_lane,setup_slack_ns,0.012464
pve_lane,synth_cells,40961
pve_lane,timed_endpoints,52730
pve_lane,wire_length_um,340808
