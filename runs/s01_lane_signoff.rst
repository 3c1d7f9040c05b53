s01: first whole sign-off of the lane
=====================================

``signoff run signoff/pve_lane.toml`` on the routed lane of r04 (commit
bb3bcf6). Verdict: SIGNOFF FAIL, 22 checks passed.

Passed: lock, design, size, placement, macros, grid, routing, power, ir, drc,
lvs, equiv, rtl, crossings, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions. Some figures::

   setup_slack_ns 0.0165 (func, SS)     hold_slack_ns 0.0082 (FF)
   clock_skew_ns 0.019                  port_skew_ns 0.014
   clock_slew_ps 41.5                   ir_drop_pct 0.68 (limit 1.0)
   power_mw 41.1                        drc_violations 0, router_violations 0
   utilisation_pct 67.3                 core 163.7 x 101.5 um

What failed:

- structure: 27 unread inputs, the chain links of the lookup answer
  (``lk_rsp_ctx[63:42]``) and ``rx_bytes``. Both are unread by design, and
  the configuration now lists them with their reasons.
- bench (open), gatesim, coverage and mutants: the headers run fails on its
  same-bank case (2.375 cycles per PDU against 2.0), on the RTL and on both
  netlists, so coverage and mutants cannot start. Every other run passes on
  both netlists from every start state.
- record: no row in ``runs/signoff.csv`` yet.

The lane's utilisation reads 67.3% here, against the 56% that sized its core
from the synthesised area: the clock tree, hold buffers and timing repair
added about 10,000 cells.
