include = "signoff/pve_lane.limits.toml"
design = "designs/pve_lane_eco.json"

[files]
synth = "build/eco/pve_lane/synth/synth.v"
def = "build/eco/pve_lane/15_repair.def"
gds = "build/eco/pve_lane/pve_lane.gds"

# the ECO against the signed-off database of release 1.1
[frozen]
start = "build/pve_lane/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 is a functional ECO on the routed lane of release 1.1: new cells go into free sites, and every cell, pin and clock buffer of 1.1 stays where it was"

[[mode]]
name = "func"
sdc = ["eco/constraints/pve_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/pve_lane.shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan, chained after global placement and chained again along the built clock tree; the ECO swaps its new flops and splices them into the chains"

# lane port budgets: maximum delays from the block's, minimum delays from the
# top's earliest arrival at the lane pins in flat timing at FF of release 1.1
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
input_ns = [0.011, 0.584]

[[timing.port]]
name = "lk_ready"
modes = ["func", "shift"]
input_ns = [0.019, 0.400]

[[timing.port]]
name = "cm_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "cm_rsp*"
modes = ["func", "shift"]
input_ns = [0.031, 0.584]

[[timing.port]]
name = "cm_ready"
modes = ["func", "shift"]
input_ns = [0.024, 0.400]

[[timing.port]]
name = "sw_*"
modes = ["func", "shift"]
input_ns = [0.033, 0.584]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "ev_*"
modes = ["func", "shift"]
input_ns = [0.032, 0.584]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "mg_*"
modes = ["func", "shift"]
input_ns = [0.026, 0.584]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "lane_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.584]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.022, 0.584]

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
