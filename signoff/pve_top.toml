include = "signoff/pve_top.limits.toml"
design = "designs/pve_top.json"

[files]
synth = "build/pve_top/synth/synth.v"
def = "build/pve_top/11_finish.def"
gds = "build/pve_top/pve_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pve_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "pve_lane"
lef = "build/pve_lane/views/pve_lane.lef"
gds = "build/pve_lane/pve_lane.gds"
lib = { slow = "build/pve_lane/views/pve_lane_slow.lib", typical = "build/pve_lane/views/pve_lane_typical.lib", fast = "build/pve_lane/views/pve_lane_fast.lib" }

# an input that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes SEQ and NONSEQ transfers alike, so only bit 1 of HTRANS tells a transfer from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# functional port budgets in the shift mode too, and the scan ports in func
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "dma*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

