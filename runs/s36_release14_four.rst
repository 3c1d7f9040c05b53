s36: the release run with all four configurations
=================================================

s36 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
``da7e3db`` with an empty build folder. At that commit ``make signoff`` signs
off release 1.3's lane and top, on whose routed databases the ECO starts,
before the ECO's lane and top, and the ECO's netlist comparison is one sweep
of the compare points (run record e03); the release run s35 (commit
``e7bb0dd``) signed off the ECO's two alone.
No design, constraint or layout script changed. It took 167 minutes and ended
with exit status 0 and no tracked file changed::

    SIGNOFF PASS pve_lane: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pve_top: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS pve_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pve_top_eco: 32 passed; not applicable: antenna, rebuilt
    check_release_targets: PASS
    check_withdrawn: PASS, 1923 files checked
    flat_timing: PASS
    test-eco-compare-pve_lane: the check failed on the bad input, as it must

The checkout lay in the project's folder this time, so the lock check ran in
all four (it was not applicable in s35, whose checkout lay outside it); that
is the one check more than in s35. The lane's comparison listed 45 registers
with a new next state and 5 added, as before; the top's synthesized netlist
is the same file before and after the ECO, so it has no comparison.

============================ ========== ========== ========== ==========
figure                       lane 1.3   top 1.3    lane 1.4   top 1.4
============================ ========== ========== ========== ==========
setup at SS                  +18.6 ps   +17.4 ps   +19.9 ps   +17.4 ps
hold at FF                   +6.1 ps    +7.7 ps    +6.1 ps    +7.7 ps
power at TT (workload)       18.61 mW   103.94 mW  20.06 mW   109.74 mW
                                        (block)               (block)
coverage, lines              99.75%     99.35%     99.63%     99.29%
coverage, branches           99.35%     98.96%     99.15%     98.97%
mutants                      30 of 30   28 of 30   30 of 30   28 of 30
control mutants              14 of 20   17 of 20   16 of 20   17 of 20
clock skew at SS             21.9 ps    32.5 ps    44.2 ps    32.5 ps
record                       18 of 18   19 of 19   18 of 18   19 of 19
bench's twelve runs          69.8 s     50.5 s     47.0 s     52.6 s
============================ ========== ========== ========== ==========

The timing, power, coverage and mutant figures of release 1.3's levels are
those of its release run s29, and those of release 1.4's are those of s35,
with the top's clock skew; the bench times differ. The bench
times are the sum of the twelve runs as the command's bench check timed them
while its other checks ran beside it; all four miss 1.3's target of 40 s,
which stays listed in ``signoff/pending``. The lane's clock skew has no
target of its own (the 40 ps target is the top's).

Every own check passed on the ECO's databases: scan shift of every chain,
the four-state reset check at both levels, the floorplan and cell targets,
the release targets, the withdrawn-macro check and flat timing (+13.0 ps
setup at SS, +7.6 ps hold at FF). The own checks of release 1.3's
databases were not run here; they passed in s29 on the 1.3 layouts of that
run, whose sign-off figures s36 gave again.
