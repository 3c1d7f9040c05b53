include = ["signoff/pve_top.limits.toml", "signoff/pve_top.sources.toml"]
design = "designs/pve_top_eco.json"

# the lane's views: of its last database, or of its placement for an early check
# (-D lane_views=build/pve_lane/placed_views)
[vars]
lane_views = "build/eco/pve_lane/views"

[files]
synth = "build/eco/pve_top/synth/synth.v"
def = "build/eco/pve_top/15_final.def"
gds = "build/eco/pve_top/pve_top.gds"

# the top held against its own layout of release 1.3, with the lanes of the
# functional ECO placed in it
[frozen]
start = "build/pve_top/12_eco.def"
keep = ["netlist", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "Release 1.4 is a functional ECO of the lanes, with new cells in each lane and every lane mask changed, inside the lanes' outline and with their pins kept. The top is held against its release 1.3 layout, so its own cells, wires and vias stay as they were; its GDS takes the lanes' new layout and its timing their new views."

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
lef = "$lane_views/pve_lane.lef"
gds = "build/eco/pve_lane/pve_lane.gds"
lib = { slow = "$lane_views/pve_lane_slow.lib", typical = "$lane_views/pve_lane_typical.lib", fast = "$lane_views/pve_lane_fast.lib" }

# clock-domain crossings of the AHB bridge and the reset synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_bridge.acknowledge", "u_bridge.busy", "u_bridge.core_ready"]
reason = "the bridge's four-phase request, acknowledge and busy levels and the core-ready status, each through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_rst.u_core_sync.stage1", "u_rst.u_core_sync.stage2"]
reason = "the core reset pin, asserted asynchronously and released by its synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_rst.u_fab_sync.stage1", "u_rst.u_fab_sync.stage2"]
reason = "the fabric reset pin, asserted asynchronously and released by its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_address", "u_ahb.held_data"]
to = ["u_bridge.write", "u_bridge.address", "u_bridge.data"]
reason = "held by the fabric side from request to acknowledge; the core side takes them only once its synchronised request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_error", "u_bridge.answer_data"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state", "u_ahb.ahb_hrdata"]
reason = "the core side's answer, held until the request falls; the fabric side takes it only once its synchronised acknowledge has risen"

# an input that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes SEQ and NONSEQ transfers alike, so only bit 1 of HTRANS tells a transfer from IDLE and BUSY"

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

# the bench must catch the stall of release 1.1 in the lanes
[[fault]]
patch = "tests/faults/eco_lane_stall.patch"
fails = "bench"

# the bench must catch the event order of release 1.1 at the top
[[fault]]
patch = "tests/faults/eco_event_order.patch"
fails = "bench"

# the bench must catch the lanes' event order of release 1.3
[[fault]]
patch = "tests/faults/eco_event_before_header.patch"
fails = "bench"

# targets of releases 1.3 and 1.4 that are figures of sign-off: the block's power at TT
# on the bench workload, the top's clock skew at SS and the slack margins at
# each level
[[goal]]
figure = "power_mw"
max = 120.0

[[goal]]
figure = "clock_skew_ns"
max = 0.040

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.004
