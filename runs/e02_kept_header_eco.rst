e02: ECO of release 1.4 on the 1.3 layouts
==========================================

Release 1.4 holds a lane's event for a PDU with an error code until the
PDU's header is kept in the quarantine buffer or counted as dropped
(interface specification, Quarantine buffer). The RTL change is
``eco/kept_header.patch``: ``lane_cmd`` counts the kept headers of events not
yet sent (``headers_kept``) and holds the event queue's head while the port
register holds the only one (``event_wait`` on the queue's ``hold``); the
quarantine buffer reports each kept or dropped header (``kept``). The
release was to be a metal-only change on the spares of 1.3. Four attempts
missed setup by 224 ps and more, so it is a functional ECO with new cells
round the locked cells of 1.3, as release 1.2 was, and the metal-only target
stands in ``signoff/pending`` with its best figure.

How the patch is found
----------------------

The 1.3 and 1.4 netlists are synthesized from their RTL and compared by the
equivalence checker (``compare/changes.txt``): 45 registers change their
next state (the event port's 37 data bits, its valid flag and the FIFO's
count and pointers) and five are added (``headers_kept[2:0]``,
``header_taken``, ``event_gone``). The 45 are not copied.
``scripts/eco_rectify.py`` simulates the routed 1.3 netlist and the new one
on the same random states and finds the old pins that take the new function
when ANDed or ORed with one new net. With ``event_wait`` kept as a net of
its own, four pins do it:

============================ ================ ======================================
pin                          operation        what it gates
============================ ================ ======================================
``remap5855/B``              OR with the wait the event register's load enable (data
                                              bits and valid flag)
``remap6737/B``              AND, inverted    the FIFO's pop
``remap5877/B``              AND, inverted    the direct load into the register
``_46380_/A2``               AND, inverted    the FIFO count's down step
============================ ================ ======================================

The search takes pins off nets that read ``ev_ready`` first and never a pin
on a net with wire on M5, M6 or their vias, so that the net can be routed
again on M1 to M4. ``scripts/eco_spares.py`` copies the cones of the added
registers and of the wait from the new netlist, cut at nets that the old
one already carries (``scripts/eco_cuts.py``), and Yosys maps them with the
four gates onto the spare cells' functions (or onto new cells).

The first RTL let synthesis choose the value of an out-of-range read of the
quarantine marks (``issued_covered[issued_read]`` with an index above 11),
and each change elsewhere made it choose another, so the mark register
changed too. The RTL patch now writes that value out as 1.3 was built (the
entries eight and four below, ORed).

Metal-only attempts
-------------------

Each attempt mapped its patch onto the spares, routed it on M2 to M4 in a
scratch session with every other net held (``flow/eco_metal_route.tcl``),
and the comparison against the 1.3 DEF passed: components, supply nets and
every other net unchanged byte for byte, nothing on M5, M6, V4 or V5
changed. Figures are the layout's own timing at SS and FF after extraction
(``reports/eco_final_timing_summary.rpt``).

===== ======================================================= ======= ========= ========== ========
run   patch                                                   spares  clusters  setup (ps) hold (ps)
===== ======================================================= ======= ========= ========== ========
m1    count of events whose header is on its way, against     62      14        -224.3     +8.4
      the FIFO's level; push and kept header straight into
      the count; mark register copied
m2    push and kept header a cycle late through flops, the    44      8         -416.1     +8.4
      wait a compare of the count with the FIFO's level
m3    count of kept headers of unsent events against the      37      6         -393.2     +8.4
      valid flag (the RTL of release 1.4)
m4    the same count in thermometer code, mapped for depth    52      10        -565.9     +8.4
      and without XOR gates
===== ======================================================= ======= ========= ========== ========

In m1 the verdict's push reaches the count at 775 ps and crosses four spare
gates of 110 to 115 ps each. From m2 on the late signals go straight into
flops, but the wait then runs through six or seven levels of spare gates
before its pin. A spare is a single-strength RVT cell and a patch of 40 to
60 gates spreads over six clusters or more 21 um apart, because a cluster
holds one XOR, one AOI21 and two NAND2; each level drove 13 to 21 fF of wire
at slews of 200 to 340 ps and took 100 to 230 ps. The wait enters the event
register's enable, where the 1.3 paths from ``ev_ready`` had 17.8 ps. The
best attempt, m1, is the one that ``signoff/pending`` lists.

Functional ECO
--------------

``make eco-pve_lane-final`` builds the same patch of new cells
(``eco_spares.py --new-cells``, LVT cells of the spares' kinds), placed at
their connections' mean and legalised with every 1.3 cell locked; new flops
take the nearest free-running leaf clock and join the scan chain ahead of
the nearest chained register; the router routes the changed nets and two
rounds of repair size and buffer the new cells only.

===== ================================================================ ========== ======== ==================
run   change                                                           setup (ps) hold (ps) sign-off check
===== ================================================================ ========== ======== ==================
f1    37 new cells, the patch alone                                    +14.6      +8.4     equiv: ``u_hcrc.digest_bad`` undecided
f2    the header digest's cone copied whole (600 cells)                +14.6      +8.4     equiv: ``u_dcrc.crc_state[4]`` undecided
f3    the data digest's state copied whole too (1,754 cells)           +18.1      +8.4     equiv and frozen pass
===== ================================================================ ========== ======== ==================

Against the structure of 1.3 the command's equivalence check leaves the
digests' XOR trees undecided after resynthesis, as in release 1.2 (run
record e01); a larger time-out (``patience``) does not change its conflict
limit. With both digests' cones copied from the new netlist it compares like
with like and proves every register. The old cones stay in place and read
their inputs, but drive nothing.

The frozen check of f3 (``signoff/pve_lane_eco.toml``, keep placement, ports,
pins, pin order, outline, run s31): 1,758 cells added (1,754 of the patch, 4
by repair), none removed, resized or moved, 2,727 nets rerouted. The changed
nets' new wiring uses every signal layer of the lane, M1 to M6.

The patch then lists its new flops in name order, so that it comes out the
same on every run. The same cells in that order took the repair another
way: in the released lane (run s33) the first round left -35.4 ps and the
second +18.3 ps with 526 cells added and 818 of the patch's resized, so the
frozen check counts 2,280 cells added, none removed, resized or moved, and
3,398 nets rerouted (run record s30 to s33).

.. image:: ../doc/pve_lane_eco14.png

The new cells in red (the copied data digest at the lane's west, the event
logic beside the quarantine buffer), the nets that the patch changed in
magenta, and the unused spares in cyan.

What was not run: the metal-only attempts were not signed off (timing alone
decided them), and no attempt tried stronger cells, which a metal-only
change cannot have.
