s24 to s26: sign-off of release 1.3
===================================

Release 1.3 is signed off with each level's own configuration
(``signoff/pve_lane.toml``, ``signoff/pve_top.toml``), the limits of the
specification, the lane's input budgets of the 1.3 layouts, the two faults
that put the logic of release 1.1 back, and ``[frozen]`` tables against
release 1.2's layouts: the top keeps ports, pins, pin order and outline,
the lane its ports.

s24: the lane with --record
---------------------------

``taskset -c 5-13 signoff run signoff/pve_lane.toml -j 9 --record`` on the
lane of commit ``5e68d04`` (the layout that the release keeps) passed 29
checks and failed one::

  PASS  frozen       1 of 1 items passed, 96 s
  PASS  slack        36 of 36 items passed, 161 s
  FAIL  mutants      1 of 2 items passed, 1167 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)
  PASS  faults       1 of 1 items passed, 142 s
  figures: ... power_mw=18.613 period_ns=0.909 setup_slack_ns=0.018569 hold_slack_ns=0.006144
  SIGNOFF FAIL pve_lane (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, record

The control draw is that of the RTL before layout (run record g01), and its
three undecided survivors were then listed in ``signoff/pending`` with the
project's own proofs. The bench's runs took 40 s together in this run. The
lane's clock reached its registers 230 ps after the pin at SS with 21.9 ps
of skew, and the static drop was 0.49% on VDD.

s25: the top with --record
--------------------------

``taskset -c 0-11 signoff run signoff/pve_top.toml -j 12 --record`` on the
layouts of commit ``a7ad19d`` passed 30 checks. Its ``levels`` check failed,
because it needs the lane's PASS::

  PASS  frozen       4 of 4 items passed, 185 s
  PASS  mutants      2 of 2 items passed, 1149 s
  PASS  clocks       16 of 16 items passed, 1801 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail pve_lane: build/signoff/pve_lane/report.json says FAIL
  figures: ... power_mw=103.94 period_ns=0.909 setup_slack_ns=0.017438 hold_slack_ns=0.007711
  SIGNOFF FAIL pve_top (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

The frozen check found ports, pins, pin order and outline unchanged against
release 1.2. The block drew 103.94 mW at TT on the bench workload (release
1.2: 200.57 mW), the lanes 4 x 18.61 mW of it. The top's clock skew at SS
was 32.5 ps (1.2: 44.6 ps), its port skew 16.1 ps and its clock slew
48.6 ps. The top's mutants read 28 of 30 and 16 of 20 (one proved
equivalent in each draw), its coverage 99.35% of lines and 98.96% of
branches. An earlier run on the top's layout c stopped in its equivalence
check on a cell and a net of one name (run record r12) and was not kept.

================================== ============ ============ ============ ============
figure                             lane, 1.2    lane, 1.3    top, 1.2     top, 1.3
================================== ============ ============ ============ ============
setup at SS (ps)                   +15.8        +18.6        +12.6        +17.4
hold at FF (ps)                    +7.0         +6.1         +9.8         +7.7
power at TT (mW)                   42.84        18.61        200.57       103.94
placed cells                       49,883       37,895       39,195       37,678
clock skew at SS (ps)              28.5         21.9         44.6         32.5
static drop, VDD                   0.60%        0.49%        1.54%        0.61%
================================== ============ ============ ============ ============

s26: make signoff from a clean checkout
---------------------------------------

A clean worktree of commit ``70e45fc`` with an empty ``build/`` ran
``taskset -c 0-13 make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
THREADS=8 CPUS=0-7``.
It rebuilt both levels with databases identical bit for bit to those of
s24 and s25 (``12_eco.odb`` of each level), signed off both levels under the
release bars, ran every own check and changed no tracked file. Under
``--release`` an open item fails, so both levels read FAIL, each on its one
item::

  FAIL  mutants      1 of 2 items passed, 877 s
          fail control: 65 % (at least 70), 13 of 20 caught ... [open: tool: best figure 13 of 20 ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL pve_lane (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL pve_top (not signed off): 31 passed; failed: levels; not applicable: antenna, rebuilt

Every other check passed, and the figures of both levels lay within 2% of
those that s24 and s25 recorded. The own checks passed: scan shift of every
chain at both levels, the four-state reset check, the targets (utilisation
66.3%, SLVT 8.8% and 1.5%, channels 8.10 um at most), the withdrawn-macro
check (1,124 files) and flat timing (+13.0 ps setup at SS, +7.6 ps hold at
FF). The run took 77 minutes on 14 cores, and make exits with an error,
because the two sign-off runs failed.
