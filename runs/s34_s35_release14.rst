s34 and s35: the top's record and the release run of release 1.4
================================================================

The release run s33 (run record s30 to s33) signed the lane off and failed
the top on its record check alone, since s32 had recorded the top's own
power without the lanes. s34 is the top's whole sign-off with ``--record``
on the build of s33 (commit ``b332d9d``, build filled from empty), whose
lane GDS is the one that s33's lane run judged. It gave SIGNOFF PASS with 30
checks passed, its levels check and all three faults included::

    PASS  power        4 of 4 items passed, 1587 s
            note: each pve_lane counts with the 20.06 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pve_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, record

Of its 17 figures only the power changed against s32, from 29.49 mW to
109.74 mW, the block with its four lanes at 20.06 mW each.

============================ ======================
figure                       s34
============================ ======================
setup at SS, hold at FF      +17.4 ps, +7.7 ps
block power at TT (workload) 109.74 mW (goal 120)
coverage, lines and branches 99.29%, 98.97%
mutants                      28 of 30, 17 of 20 in control
frozen                       nothing added, removed, resized or moved,
                             0 nets rerouted, every layer unchanged
port skew, core and fabric   16.1 ps, 10.2 ps at SS
static drop                  0.66% (VDD), 0.64% (VSS)
bench's twelve runs          42 s together
============================ ======================

The two survivors of all 30 are those of release 1.3 (a stuck bit of a
command entry's change count, and ``next_first`` of ``lane_rx``), and the
control survivors 90, 103 and 107 are the same as in s32.
