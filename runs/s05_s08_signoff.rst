s05 to s08: whole sign-off of the frozen layouts
================================================

Both levels were built from the frozen RTL and outline (layouts of r06) and
run whole by the sign-off command, one level at a time, the lane first.

s05, lane: SIGNOFF FAIL, 26 checks passed. Everything but ``mutants`` passed,
including the bench's headers run (2.000 cycles per PDU, same bank
included), coverage, gate simulation and IR drop. Mutants caught 25 of 30
against 26::

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
         note: survivor 25 (all): rtl/lane/lane_cmd.v:739: u_cmd.view_offset[13] stuck at 0

The offset that a PDU with no lookup takes from the PDU before had never
carried into bit 13 in the bench. The lookup run now sends one command's
C2HData back to back across 8 KiB. With that bit forced to 0 in a copy of the
lane, the run fails (an OFFSET error that the model does not expect, then a
sweep and a command that never ends).

s06, top: SIGNOFF FAIL, 28 checks passed. ``levels`` stayed open while the
lane had no PASS, and ``record`` failed only because an open-list row about
the top's figures was now stale. IR drop, fed from the bump array, passed at
1.52%, with each lane at the 42.31 mW of its own run.

s07, lane, the same layout with the new bench: SIGNOFF PASS, 27 checks
passed, mutants 26 of 30 and 16 of 20.

s08, top, after s07 and with the open list empty: SIGNOFF PASS, 29 checks
passed, ``levels`` included (the lane's PASS on the same GDS and RTL). Its
figures equal those of s06.

============================ ============ ============
figure                       lane (s07)   top (s08)
============================ ============ ============
setup, func, SS              +12.5 ps     +16.0 ps
hold, func, FF               +5.6 ps      +8.4 ps
static IR drop               0.48%        1.52%
power                        42.3 mW      253.9 mW
coverage, lines / branches   99.7 / 99.6  99.3 / 99.1
mutants, all / control       26/30, 16/20 28/30, 16/20
clock latency / skew         333 / 21 ps  637 / 21 ps
DRC, router violations       0, 0         0, 0
============================ ============ ============

Not checked by the command and covered by the project's own checks on the
same layouts (all pass): scan shift through every chain (lane 4 chains, top
20), a four-state simulation with no control output unknown after reset,
flat timing across the hierarchy (+10.8 ps setup at SS, +5.2 ps hold at FF),
the targets (lane utilisation 66.8% against a 56% floor, SLVT 5.3% and
27.4%, widest channel 8.10 um) and no withdrawn macro in the build.

Four mutants of the lane's draw still survive (the skip record's load
condition, the input register's load enable, bit 17 of the data digest's
last-beat compare and a condition of the lookup counts in the commit table),
and four of its control draw. They stay within the bars and have no test
yet.

s09: ``make signoff`` in a clean clone of commit ``db28bca`` rebuilt both
levels to GDS, ECO stage and hand-off included, and ran the command on each
level and then the project's own checks. Both levels read SIGNOFF PASS (lane
28 checks, top 30, ``record`` within 2% of the recorded figures), every own
check passed, and no tracked file changed (the feed points came out the same).
