# pve_top: ASTRAGAL-PVE, the block, with four pve_lane partitions.
# Limits from the specification.
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 1.0
fakeram7_2048x39 = 3.0

[timing]
max_delay_ns = 0.9                 # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0                    # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.360]            # TCP engine, west edge
output_ns = [0.0, 0.360]

[[timing.port]]
name = "dma*"
modes = ["func"]
input_ns = [0.0, 0.410]            # placement DMA, east edge
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.455]            # transmit engine, north edge
output_ns = [0.0, 0.455]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.455]            # completion engine, north edge
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]              # AHB-Lite on fab_clk, north edge
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_lane_gbps"         # slowest lane's sustained intake, workload run
min = 140.8

[[goal]]
figure = "bench_header_pdu_cycles" # cycles per headers-only PDU, slowest lane
max = 2.0

[[goal]]
figure = "bench_lookup_cycles"     # longest uncontended command lookup
max = 5

[[goal]]
figure = "die_area_um2"            # block outline fixed at RTL freeze: 278.64 x 451.98 um, 1 : 1.62
max = 125941
