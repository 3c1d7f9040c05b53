s02: first whole sign-off of the top
====================================

``signoff run signoff/pve_top.toml`` on the routed top of r05 (commit
bb3bcf6), with the four lanes as the routed lane's views and GDS. Verdict:
SIGNOFF FAIL, 21 checks passed.

Passed: lock, design, rtl, equiv, size, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals. Some figures::

   setup_slack_ns 0.0144 (func, SS)     hold_slack_ns 0.0090 (FF)
   clock_latency_ns 0.569               clock_skew_ns 0.036
   port_skew_ns 0.011                   clock_slew_ps 44.2
   power_mw 246.0                       drc_violations 0, router_violations 0
   die 274.9 x 441.2 um                 all_levels_cells 173,923
   bench_lane_gbps 140.81, bench_header_pdu_cycles 2.0, bench_lookup_cycles 5

What failed:

- ir: the drop reached 3.35% on VSS and 3.09% on VDD, against the top's 2.0%
  share::

     fail drop/VDD: 3.0949 % (at most 2), 21.7 mV at u_lane1 (88.074, 275.217)
     fail drop/VSS: 3.352 % (at most 2), 23.5 mV at u_lane2 (88.074, 163.041)

  The worst points sit in the middle of the lanes, far from the block pins
  on M9, so the current of four lanes (about 41 mW each) crosses the M7
  straps over the lanes. Denser M7 straps over the lanes, or more M8 and M9
  over them, are the next step; the layout has not been changed yet.
- crossings: the bridge's synchronisers, its held address, data and write
  flag, its answer, and both reset synchronisers had no entry. The
  configuration now lists each with its scheme and reason, and a run of that
  check alone passes.
- structure: ``ahb_htrans[0]`` is unread, since SEQ and NONSEQ are taken
  alike; now listed with that reason.
- levels: the lane's own run (s01) is a FAIL.
- bench (open), gatesim, coverage and mutants: the same-bank headers case,
  as at the lane.
- record: no row in ``runs/signoff.csv`` yet.
