e01: functional ECO of release 1.2 on the 1.1 layouts
=====================================================

Release 1.2 mends the lane's stall under a burst of fatal PDUs, the wrap of
the lane's sweep-request counts and the order of a sweep's events against
the lane's own event at the top (run record m01, design review Q-1, Q-2 and
Q-7). The change is an ECO on the routed databases of release 1.1, which the
unchanged 1.1 flow rebuilds (``12_eco`` of each level). The new RTL is
synthesized as for 1.1, the registers and pins whose function changed are
found by the equivalence checker (the 1.1 netlist against the new one), and
``flow/eco_patch.tcl`` copies their fan-in cones from the new netlist into
the database, sweeps the cells left dead, swaps the new flops to scan flops
and splices them into the chains, hangs them on leaf clock nets, adds the
spare cells and places all new cells round the locked 1.1 cells.
``flow/eco_route.tcl`` routes the changed nets incrementally and
``flow/eco_repair.tcl`` repairs the endpoints that need it, in two rounds.

What the patch found and did:

=================================== ============ ============
                                    pve_lane     pve_top
=================================== ============ ============
registers with a new next state     48 (+1)      4
registers added, removed            140, 17      0, 0
registers copied though unchanged   32 (CRC)     0
gates copied                        2,839        96
cells of dead logic swept           1,125        4
buffers beside shared drivers       483          19
new leaf clock buffers              7            0
spare cells                         448          392
cells added, removed (patch)        3,489, 1,142 115, 4
cells added by repair               373          0
=================================== ============ ============

The lane also copies the cones of its 32 CRC state registers, whose next
state did not change: against the 1.1 structure the command's equivalence
check left two of them undecided, and with the whole state copied it
proves every register. The one extra changed register is
``u_qctx.state[1]``, whose old cone read a removed register.

Timing at the layout (the flow's own reports), before and after repair:

============================= =================== =====================
                              pve_lane            pve_top
============================= =================== =====================
after incremental routing     -224.2 / -0.5 ps    +14.8 / +10.1 ps
after repair round 1          -4.0 / +8.1 ps      -
after repair round 2          +10.3 / +8.2 ps     +14.8 / +10.1 ps
============================= =================== =====================

The lane's worst setup ends after repair are 1.1 paths from ``core_rst_n``
into the pad-check counter (``u_cmd.u_pads.count[3]``, +10.3 ps), which the
new registers' reset loads slowed. The lane's input budgets were derived
again from flat timing of these layouts (the lane's rule: the earliest
arrival less 20 ps or a third); the ECO's new flops moved the lane's mean
clock arrival, so the arrivals came 0.3 to 0.8 ps earlier than on 1.1, and
the budgets are those of the 1.2 layouts. Only ``lk_rsp*`` needed hold
repair at the lowered budget (54 inputs under +4 ps on the 1.1 lane).

Sign-off (runs s21 and s22):

=========================== ======================== ========================
                            pve_lane (s21)           pve_top (s22)
=========================== ======================== ========================
verdict                     SIGNOFF PASS, 30 checks  30 checks passed, levels
                                                     passed in its own run
setup at SS, hold at FF     +15.8 ps, +7.0 ps        +12.6 ps, +9.8 ps
power at TT                 42.84 mW                 200.57 mW (block)
static drop                 0.60%                    1.54%
cells added                 4,310                    507
cells removed               1,142                    4
cells resized, moved        0, 0                     0, 0
nets rerouted               6,692                    657
placed cells                49,883                   39,195
=========================== ======================== ========================

Cells added count the spare cells (448 and 392) and the repair's cells. The
frozen check kept ports, pins, pin order, outline, clock tree and placement
at both levels, with the removed cells and the added flops and leaf clock
buffers listed in each configuration's except list, which
``make eco-frozen-except-LEVEL`` writes from the patch report.

Cells by class (``make eco-cell-classes-LEVEL``; release 1.1 from
``make cell-classes-LEVEL`` on its databases):

=================================== ========= ========= ========= =========
class                               lane 1.1  lane 1.2  top 1.1   top 1.2
=================================== ========= ========= ========= =========
logic                               26,757    25,802    19,516    19,512
logic copied by the ECO             0         2,850     0         96
ECO buffers at the new logic's edge 0         490       0         19
flip-flops and latches              12,687    12,810    5,072     5,072
hold buffers                        984       1,048     2,067     2,067
setup and slew repair buffers       3,680     3,956     7,883     7,883
spare cells                         0         448       0         392
standard cells, spares apart        46,715    49,435    38,692    38,803
=================================== ========= ========= ========= =========

How the lane's ECO was closed
-----------------------------

The settings and scripts of the ECO cite these runs by name (e for the
lane, t for the top). The top's runs t1 to t5 were made with the first
event-order fix, which gated the sweep request combinationally and changed
65 registers; they are kept because the settings name them.

====== ============================================== ===========================================
run    change                                         result
====== ============================================== ===========================================
e1     cones placed at their connections' mean        4,303 router violations within 25 um of
                                                      ``u_cmd``
e2     spread by global placement, density 0.75       routed clean; setup -82.6 ps (``ev_ready``
                                                      carry chain, 877 ps slew on scan enable)
e3     split on ``ev_ready``, edge and scan-enable    +8.0 ps; reset paths 9 ps slower
       buffers
e4     taps on buffer trees, buffers beside drivers   +12.5 ps at the layout, +7.3 at sign-off;
                                                      4 CRC bits undecided by the equivalence
                                                      check
e5     4 CRC copies, SDC read again after             +9.6 ps; a 1.1 path lost 9 ps to the clock
       extraction, cells locked during repair         parent's load, 11 ps to a register output's
e6     at most 2 leaf buffers per parent net          +8.2 ps
e7     repair area weight 100, two repair rounds      sign-off +14.9 / +6.8 ps; 2 other CRC bits
                                                      undecided
e8     all 32 CRC bits copied                         -64.8 ps (reset tap 137 ps after its root)
e9     tap nearest the root within reach              the seven checks pass, +15.5 / +6.5 ps
e10    timing-driven placement, repair before         -3.1 ps on 1.1 reset paths, not kept
       routing
e11    timing-driven placement only                   -61.9 ps, not kept
e12    lone far loads get an edge buffer              the seven checks pass, +15.5 / +7.0 ps
t1     first top patch                                ``cmd_ready`` -219.9 ps
t2     split on ``cmd_valid``                         -372.8 ps; repair set the path aside
t3     timing-driven placement                        closed in round 2; one pin at 325.9 ps of
                                                      slew (limit 320)
t4     lone far loads buffered                        -354.2 ps
t5     repair before routing (top only)               the seven checks pass, +11.1 / +9.8 ps
====== ============================================== ===========================================

The seven checks are the command's frozen, equiv, placement, routing, slack,
electrical and clocks, run alone on each layout. Release 1.2's lane is e12
with the input budgets of the 1.2 layouts; its top is the registered
event-order fix, whose four registers' cones closed at the first try.

Attempts that did not stand
---------------------------

- Cut points (``scripts/eco_cuts.py``). Both synthesized netlists are
  simulated on the same random values (65,536 patterns) and a cone stops
  at a net whose values the 1.1 netlist already carries. On the lane that
  left 685 gates to copy instead of 2,839 and 48,201 cells, but the new
  logic then loaded the reset tree's inverters, and a 1.1 path from
  ``core_rst_n`` stayed 7 ps short after two and after three rounds of
  repair, which sizes only new cells. On the top it left 28 gates, closed
  at +14.8 ps, and failed the command's equivalence check on
  ``u_chain.sweep_ready[1]`` in the top's first sign-off run of the ECO
  (stopped there; the runs table calls it s22a): one cut that the simulation
  matched did not hold. Both levels copy their cones whole in the release, and the cuts
  stay an option of the flow that no level takes.
- The top's first event-order fix gated the sweep request combinationally
  with the event queue's input register. Its new ``cmd_ready`` cone, copied
  from the new netlist, ended 247 to 373 ps short; the fix now holds the
  chain unit's registered ``sweep_ready`` low instead, which changes four
  registers and no timing path of note.

The lane's cell target of release 1.1 (47,000 placed cells) is missed by
2,435 cells and listed in ``signoff/pending``. The picture shows where the
ECO's cells went (red) and the spare grid (cyan); the top's 115 added cells
sit in the chain unit beside the lanes' sweep ports.

Both pictures are drawn by ``make eco-picture-changes-LEVEL`` from the
release databases of s21 and s22, which s23 rebuilt bit for bit. Their red
count is the patch's own cells, taken from the patch report: in the lane
3,489 (gates copied, buffers beside shared drivers, new registers and leaf
clock buffers), at the top 115. The frozen check's cells added (4,310 and
507) also count the spare cells (448 and 392) and the repair's cells (373
in the lane, none at the top). The top's picture committed with release
1.2 read 31 cells added: it had been drawn from the top's cut-point layout
(s22a above), not from the release layout, and was replaced by the release
layout's picture after the release.

.. image:: ../doc/pve_lane_eco.png

What was not checked: crosstalk, and a metal-only use of the spares (none
was needed).
