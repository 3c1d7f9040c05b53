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

The frozen tables on bad inputs
-------------------------------

Both ECO configurations' ``[frozen]`` tables were tried once on a bad
final layout, with copies of the configurations that differ from the
committed ones only in ``files.def`` and with ``--only frozen``, on the
databases of s33. The lane's copy had one flop of release 1.3 moved by one
site (54 nm), and the top's one M5 segment of a signal net made 144 nm
longer. Both failed on exactly the change::

    FAIL  frozen       4 of 5 items passed, 76 s
            fail placement: 1 changes: u_align.carry[0]$_DFFE_PP_ (was 96.66 41.31 MX, is 96.714 41.31 MX)
    FAIL  frozen       21 of 22 items passed, 204 s
            fail layer/M5: 1 changes: _00001_ (wire new at 180.876 270.636)

The lane's released table keeps neither its base layers nor a layer, since
the functional ECO adds cells and rewires every layer. The metal-only keys
were tried on the finished layout of a metal-only attempt left in a working
build (run record e02), with a copy of the lane's configuration whose table
keeps ``base_layers``, ports, pins, pin order and outline and holds M5, M6,
V4 and V5 against the 1.3 DEF. The layout as it was passed (9 of 9 items),
and the same two bad edits made to it failed::

    fail base_layers: 2 changes: u_align.carry[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R gone from 96.66 41.31 MX), u_align.carry[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R new at 96.714 41.31 MX)
    fail layer/M5: 1 changes: _00110_ (wire new at 125.34 48.144)

These trials were run by hand on copies outside the repository and are not
part of ``make``.
