name,figure,value
pve_lane,bench_cycles,77949
pve_lane,bench_header_pdu_cycles,2
pve_lane,bench_lane_gbps,140.81
pve_lane,bench_lookup_cycles,5
pve_lane,cell_area_um2,8117.53
pve_lane,core_area_um2,16621.7
pve_lane,die_area_um2,17199.3
pve_lane,excepted_endpoints,0
pve_lane,exceptions,2
pve_lane,hold_slack_ns,0.00817
pve_lane,period_ns,0.909
pve_lane,power_mw,41.1166
pve_lane,setup_slack_ns,0.016508
pve_lane,synth_cells,38202
pve_lane,timed_endpoints,49452
pve_lane,wire_length_um,312548
