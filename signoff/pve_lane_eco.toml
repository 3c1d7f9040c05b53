include = "signoff/pve_lane.limits.toml"
design = "designs/pve_lane_eco.json"

[files]
synth = "build/eco/pve_lane/synth/synth.v"
def = "build/eco/pve_lane/15_final.def"
gds = "build/eco/pve_lane/pve_lane.gds"

# Release 1.4 is a functional ECO on the routed lane of release 1.3: the
# metal-only change did not close timing (run record e02)
[frozen]
start = "build/pve_lane/12_eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "Release 1.4 adds the fix's cells round the placed cells of release 1.3 and rewires the lane's event queue. No cell of release 1.3 moves, changes or goes, and the pins and outline stay as signed off."

[[mode]]
name = "func"
sdc = ["constraints/pve_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pve_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# in the block's bench only, where the lane is tested
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

# inputs that the lane does not need
[[allow]]
what = "unread_input"
names = ["rx_bytes"]
reason = "the TCP engine frames each PDU by its PLEN, so the lane takes every byte boundary from PLEN, PDO and DATAL"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chained after global placement and chained again along the built clock tree"

# the clock gates' test enable: its own entry, so that the analysis of
# mutants takes it as held low in the functional mode
[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "test_mode reaches only the test enable (SE) of the clock gates, which force the clock on in test; the functional mode holds it low and the shift mode, timed on its own, holds it high"

# lane port budgets: maximum delays from the block's, minimum delays from the
# top's earliest arrival at the lane pins in flat timing at FF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "dma_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "lk_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "lk_rsp*"
modes = ["func", "shift"]
input_ns = [0.027, 0.584]

[[timing.port]]
name = "lk_ready"
modes = ["func", "shift"]
input_ns = [0.044, 0.400]

[[timing.port]]
name = "cm_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "cm_rsp*"
modes = ["func", "shift"]
input_ns = [0.048, 0.584]

[[timing.port]]
name = "cm_ready"
modes = ["func", "shift"]
input_ns = [0.033, 0.400]

[[timing.port]]
name = "sw_*"
modes = ["func", "shift"]
input_ns = [0.073, 0.584]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "ev_*"
modes = ["func", "shift"]
input_ns = [0.077, 0.584]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "mg_*"
modes = ["func", "shift"]
input_ns = [0.073, 0.584]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "lane_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.023, 0.584]

[[timing.port]]
name = "lane_id*"
modes = ["func", "shift"]
input_ns = [0.584, 0.584]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.584]
output_ns = [0.0, 0.584]

# the bench must catch the stall of release 1.1
[[fault]]
patch = "tests/faults/eco_lane_stall.patch"
fails = "bench"

# the bench must catch the event order of release 1.3
[[fault]]
patch = "tests/faults/eco_event_before_header.patch"
fails = "bench"

# targets of releases 1.3 and 1.4 that are figures of sign-off: a lane's power at TT on
# the bench workload, and the slack margins at each level
[[goal]]
figure = "power_mw"
max = 22.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.004
