# pve_lane: one lane partition of ASTRAGAL-PVE, hardened once and placed four times.
# Limits from the specification; the lane's port budgets follow from the top and are
# set in the lane's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the lane estimate of 26,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.0
fakeram7_64x256 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"            # lane outline fixed at RTL freeze: 169.668 x 106.380 um
max = 18050
