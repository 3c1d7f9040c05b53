s21 to s23: sign-off of release 1.2
===================================

Release 1.2 is the functional ECO of run record e01 on the layouts of
release 1.1. Each level has its own sign-off configuration for the ECO
(``signoff/pve_lane_eco.toml``, ``signoff/pve_top_eco.toml``) with the limits
of 1.1, a ``[frozen]`` table against the 1.1 database (ports, pins, pin order,
outline, clock tree and placement kept, every removed cell and added flop
listed with its reason), the lane's input budgets of the 1.2 layouts, and
faults that put the 1.1 logic back into the patched RTL.

s21: the lane with --record
---------------------------

``taskset -c 10-14 signoff run signoff/pve_lane_eco.toml --record -j 5`` at
commit 6077f6e gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt,
levels and record not applicable), in about 50 minutes beside other runs::

  PASS  frozen       7 of 7 items passed, 159 s
  PASS  gatesim      24 of 24 items passed, 1696 s
  figures: ... power_mw=42.84 ... setup_slack_ns=0.015815 hold_slack_ns=0.006995
  SIGNOFF PASS pve_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The fault ``lane_stall`` (the 1.1 marks and sweep counts put back) was caught
by ``test=sweep+burst``: BENCH FAIL, the lane stopped taking beats.

s22: the top with --record
--------------------------

``taskset -c 0-9 signoff run signoff/pve_top_eco.toml --record -j 10 --only``
with every check but ``levels``, at commit 6077f6e, passed all 30 checks
(antenna, rebuilt and record not applicable), and
``signoff run signoff/pve_top_eco.toml --only levels`` then passed on the
lane's s21 report (same GDS and RTL)::

  PASS  frozen       7 of 7 items passed, 253 s
  PASS  faults       2 of 2 items passed, 138 s
  figures: ... power_mw=200.57 ... setup_slack_ns=0.0126 hold_slack_ns=0.009802
  SIGNOFF PARTIAL pve_top_eco (not signed off): 30 passed; not applicable: antenna, rebuilt, record; not run: levels
  PASS  levels       1 of 1 items passed, 18 s

Both faults, ``lane_stall`` and ``event_order``, were caught by
``test=sweep+burst_all_lanes``. The top's first run of the ECO (s22a, with
the cut-point patch) had failed ``equiv`` on ``u_chain.sweep_ready[1]`` and
was stopped; run record e01 gives the cause.

s23: make signoff from a clean checkout
---------------------------------------

A clean worktree of the repository was built with
``taskset -c 10-14 make THREADS=5 CPUS=10-14 eco-pve_lane-final eco-pve_top-final power-sources``
at commit 68dab6f (before the top's figures were recorded), checked out at
the release commit 3606a8e, which differs from it in ``runs/``, ``doc/`` and
the README only, and then run with
``taskset -c 0-13 make THREADS=14 CPUS=0-13 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release signoff``;
make rebuilt nothing there. The base databases of both levels (``12_eco``)
came out identical bit for bit to those of release 1.1, and the ECO's
databases (``15_repair``) identical to those that s21 and s22 signed off.
``signoff/pve_top.sources.toml``, which the build writes, came out unchanged.

The lane's release run passed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pve_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels

The top's release run passed, its levels check on the lane's run above and
its record check against the figures that s22 recorded::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pve_top_eco: 32 passed; not applicable: antenna, rebuilt

Then the project's own checks ran on the ECO's layouts and patched RTL and
passed: scan shift through every chain of both levels, the four-state reset
check of both levels, the targets (SLVT 7.6% in the lane, 1.6% at the top;
channels 8.10 um at most), the withdrawn-macro check (1,258 files) and flat
timing across the hierarchy (+14.8 ps setup at SS, +9.6 ps hold at FF).
``make`` exited 0 after about 42 minutes, and ``git status`` showed no
tracked file changed.

Figures
-------

=========================== ===================== =====================
                            pve_lane              pve_top
=========================== ===================== =====================
setup at SS, hold at FF     +15.8 ps, +7.0 ps     +12.6 ps, +9.8 ps
power at TT                 42.84 mW              200.57 mW (block)
static drop                 0.60%                 1.54%
clock latency, skew (SS)    223 ps, 28.5 ps       423 ps, 44.6 ps
port skew, clock slew       13.3 ps, 41.6 ps      28.6 ps, 44.2 ps
placed cells (spares)       49,883 (448)          39,195 (392)
frozen: added, removed      4,310, 1,142          507, 4
frozen: resized, moved      0, 0                  0, 0
nets rerouted               6,692                 657
mutants, all and control    29 of 30, 16 of 20    29 of 30, 17 of 20
lines, branches covered     99.8%, 99.4%          99.3%, 99.0%
=========================== ===================== =====================

What was not run: crosstalk or noise analysis, DRC and LVS of the hand-off
GDS with the SRAMs' layouts (the kit has none), simulation of the hand-off
netlist, and a metal-only use of the spare cells.
