s27 to s29: release 1.3 signed off
==================================

The configurations of s24 to s26 with two changes (commit ``5439bd3``).
Each holds ``test_mode`` low in an ``[[inserted]]`` entry of its own, which
lets the command's mutant analysis set aside differences that show only
under the clock gates' test pin (run record g01), and each carries the
release's power, skew and slack margins as ``[[goal]]`` bounds. The layouts
are those of s24 to s26 (commit ``a7ad19d``, run record r12).

s27: the lane with --record
---------------------------

``signoff run signoff/pve_lane.toml --record -j 12`` at commit ``3a21b4b``
passed every check::

  PASS  rtl          7 of 7 items passed, 611 s
          note: compared only with scan_en = 0, test_mode = 0
  PASS  mutants      2 of 2 items passed, 920 s
          note: control: set aside by rule, without proof, and redrawn: 98, 103. ...
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=18.613 period_ns=0.909 setup_slack_ns=0.018569 hold_slack_ns=0.006144
  SIGNOFF PASS pve_lane: 30 passed; not applicable: antenna, rebuilt, levels, record

The mutants read 30 of 30 and 14 of 20 in control, with 93, 94, 96, 97, 99
and 100 surviving. The figures equal those of s24, so ``runs/signoff.csv``
did not change. The bench's runs took 51.2 s together (s24: 40.2 s) while
the other checks ran beside them on twelve cores. The command's RTL check
left 102 of 12,815 register next states (ages and change counts in
``lane_cmd``) on 20,000 random cycles, as it did in s24.

s28: the top with --record
--------------------------

``signoff run signoff/pve_top.toml --record -j 12`` right after s27
passed every check, its ``levels`` check on s27's PASS::

  PASS  frozen       4 of 4 items passed, 204 s
  PASS  mutants      2 of 2 items passed, 1333 s
          note: control: set aside by rule, without proof, and redrawn: 107. ...
  PASS  clocks       16 of 16 items passed, 2114 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... power_mw=103.94 period_ns=0.909 setup_slack_ns=0.017438 hold_slack_ns=0.007711
  SIGNOFF PASS pve_top: 31 passed; not applicable: antenna, rebuilt, record

The mutants read 28 of 30 and 17 of 20; 107 is the header unit's
``check_valid`` stuck at 1 in lane 3, the mutant that the lane's draw sets
aside too. The goals held the block's 103.94 mW against 120, the clock skew
of 32.5 ps against 40, and the slack of both levels against +10 ps and
+4 ps. The bench's runs took 54.8 s together. The record did not change.

s29: make signoff from a clean checkout
---------------------------------------

A clean worktree of commit ``8329c18`` with an empty ``build/`` ran
``taskset -c 2-14 make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=11
THREADS=8`` in 75 minutes. It rebuilt both levels with databases identical
bit for bit to those of s27 and s28 (``12_eco.odb`` of each level), signed
off both levels under the release bars, ran every own check and changed no
tracked file::

  PASS  mutants      2 of 2 items passed, 1007 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pve_lane: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  frozen       4 of 4 items passed, 167 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pve_top: 32 passed; not applicable: antenna, rebuilt

The own checks passed: scan shift of every chain at both levels, the
four-state reset check, the targets (utilisation 66.3%, SLVT 8.8% and 1.5%,
channels 8.10 um at most), the release's cell targets (lane 37,447 placed
cells spares apart and 1,138 hold buffers, top 37,342 and 6,621 setup and
slew repair buffers), the withdrawn-macro check (1,125 files) and flat
timing (+13.0 ps setup at SS, +7.6 ps hold at FF). The bench's runs took
48.5 s (lane) and 41.2 s (top) together, over the release's 40 s (run
record b01).
