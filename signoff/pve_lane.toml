include = "signoff/pve_lane.limits.toml"
design = "designs/pve_lane.json"

[files]
synth = "build/pve_lane/synth/synth.v"
def = "build/pve_lane/12_eco.def"
gds = "build/pve_lane/pve_lane.gds"

# against the signed-off layout of release 1.2, written by
# scripts/release_abstract.py (make release-abstracts)
[frozen]
start = "signoff/release_1.2/pve_lane.def"
keep = ["ports"]
reason = "Release 1.3 lays the lane out again with a narrower outline, so its pins move with it, but its ports stay those of release 1.2. The start holds release 1.2's die, rows, pins and placed macros, written from its routed database; the command reads no start without cells."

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
patch = "tests/faults/lane_stall.patch"
fails = "bench"

# targets of release 1.3 that are figures of sign-off: a lane's power at TT on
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
