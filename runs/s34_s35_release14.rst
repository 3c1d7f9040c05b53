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

s35, the release run
--------------------

s35 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
``e7bb0dd`` with an empty build folder. It took 92 minutes and ended with
exit status 0 and no tracked file changed::

    SIGNOFF PASS pve_lane_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS pve_top_eco: 31 passed; not applicable: lock, antenna, rebuilt
    flat_timing: PASS

Against s33 the checkout adds the bench's two cases of design review rows
K-6 and K-7 and a flow change that moves the LEF reads into one file. The
1.3 databases and the ECO's came out bit for bit as in s33 (``12_eco`` and
``15_final`` of both levels, DEF and database). The new cases ran in the
command's bench at both levels, where no lane checker is bound, and
printed::

    INFO full buffer pops: no checker is bound to a lane's quarantine buffer in this bench, so a pop in the cycle of the header write was not measured (3 headers kept and 2 counted as dropped)
    CHECK qbuf_pop_with_header_write PASS 3 kept, 2 dropped
    CHECK core_reset_with_event_waiting_for_header PASS events waiting at the reset not measured

============================ ====================== ======================
figure                       lane                   top
============================ ====================== ======================
setup at SS, hold at FF      +19.9 ps, +6.1 ps      +17.4 ps, +7.7 ps
power at TT (workload)       20.06 mW               109.74 mW (block)
coverage, lines and branches 99.63%, 99.15%         99.29%, 98.97%
mutants                      30 of 30, 16 of 20     28 of 30, 17 of 20
frozen                       2,280 added, none      nothing changed,
                             removed, resized or    0 nets rerouted
                             moved, 3,398 nets
                             rerouted
clock skew, port skew        44.2 ps, 29.5 ps       32.5 ps, 16.1 ps
static drop                  0.49%                  0.66%
faults                       2 of 2 caught          3 of 3 caught
record                       18 of 18 within bounds 19 of 19 within bounds
bench's twelve runs          48.9 s                 62.2 s
============================ ====================== ======================

The bench times are the sum of the twelve runs as the command's bench check
timed them while its other checks ran beside it on the same cores. The
two new cases add about 0.3 s on an idle core (verification notes), so most
of the rise from s33 (40.3 and 40.4 s) is load, and the figure stays listed
as a miss. The lane's clock skew has no target of its own (the 40 ps target
is the top's).

Every own check passed on the ECO's databases: scan shift of every chain
(lane 4 chains, top 20, the spare flops off the chains), the four-state
reset check at both levels, the floorplan and cell targets (SLVT 10.8% and
1.5%), the release targets (lane 1,143 hold buffers, top 6,621 setup and
slew repair buffers), the withdrawn-macro check (1,297 files) and flat
timing (+13.0 ps setup at SS, +7.6 ps hold at FF).

Release 1.4 is therefore signed off at both levels, at commit ``e7bb0dd``.
