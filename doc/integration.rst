Integration notes
=================

ASTRAGAL-PVE is one hard block of 278.64 x 451.98 um that the chip places
twice, once per 400GbE port. Each copy sits between the receive TCP engine on
its west side and the placement DMA on its east side, with the transmit and
completion engines and the fabric to the north. Its ports and registers are
specified in *Interface of ASTRAGAL-PVE*. These notes give what the chip team
needs to place, power, clock and test it, and the contracts that the
neighbours must keep.

Figures below come from the sign-off runs of release 1.1, s15 (lane) and
s18 (top), and from the routed layouts that they signed off; a table that
still gives a figure of release 1.0 (s10, s13) says so. Each table names its
run.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner, placed
in R0 so that each interface faces its neighbour. Inside, the four lanes are
stacked from north (lane 0) to south (lane 3) along the west side, and the
shared top column runs the full height along the east side. Each lane's
streams are level with the lane.

Every signal pin is 0.024 x 0.084 um, and the pins of a group stand on every
second track, 0.096 um apart, in bit order from north to south (west and east
edges) or from west to east (north edge).

========================== ====== ====== ===== ===================================
pins                       edge   layer  count span (um along the edge)
========================== ====== ====== ===== ===================================
``rx0_*``                  west   M4     145   y 390.78 to 404.60
``rx1_*``                  west   M4     145   y 276.30 to 290.12
``rx2_*``                  west   M4     145   y 161.82 to 175.64
``rx3_*``                  west   M4     145   y 47.68 to 61.50
``dma0_*``                 east   M4     193   y 388.48 to 406.91
``dma1_*``                 east   M4     193   y 274.00 to 292.43
``dma2_*``                 east   M4     193   y 159.52 to 177.95
``dma3_*``                 east   M4     193   y 45.37 to 63.80
clocks, resets, test, scan north  M5     46    x 216.11 to 220.43
``cmd_*``                  north  M5     29    x 220.52 to 223.21
``evt_*``                  north  M5     41    x 223.31 to 227.15
``ahb_*``                  north  M5     106   x 227.24 to 237.32
``VDD``, ``VSS``           top    M9     51    straps of 1.6 um over the full
                                         each  height, 5.4 um apart a net
========================== ====== ====== ===== ===================================

Spans are from the routed layout that s13 signed off. The north pins run in this order:
``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``, then the command, event and AHB
groups.

Layers
------

The block takes every layer from M1 to M9 over its whole outline, so the
chip routes no signal across it and takes its wires round the block. Only the
supply bumps land on it, on the M9 straps.

========== ======================================================================
layers     use inside the block
========== ======================================================================
M1 to M7   cells, macros, supply rails and signals. Signals route on M2 to M6
           inside the lanes and on M2 to M7 in the top, which crosses the
           lanes on M7 only.
M8, M9     the supply mesh over the whole block, VDD and VSS straps in pairs,
           1.6 um wide at 5.4 um a net. The M9 straps are the supply pins.
========== ======================================================================

Power
-----

The chip feeds the block from a bump array over it, and the drop analysis
of the block assumes exactly that array. The bumps stand on a square grid of
43.2 um, VDD and VSS alternating as on a checkerboard, and each lands on a
21.6 um pad on the block's M9 straps. Counted from the south-west corner of
the block, the pad centres are at x = 30.564 + 43.2 i (i = 0 to 5) and
y = 31.590 + 43.2 j (j = 0 to 9), with VDD where i + j is even. That is 30
pads of each rail. The array is centred on the die and moved 0.756 um west,
so that every pad covers four M9 straps of its own net (the design plan,
section Feed points). A coarser array or smaller pads give a larger drop than
the table shows.

The specification allows a static drop of 3% per rail inside the block,
shared as 1.0% inside a lane and 2.0% from the pads to the lane pins and the
top's cells. The two levels are analysed apart, so the block's figure is
taken as their sum, which adds two worst points that lie in different places.
The top's worst points are on the lanes' middle line, where its analysis
draws each lane's current.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - VDD
     - VSS
     - run
   * - static drop inside a lane
     - 1.0%
     - 0.60% (4.2 mV)
     - 0.63% (4.4 mV)
     - s15
   * - static drop from the pads to the lane pins and the top's cells
     - 2.0%
     - 1.52% (10.7 mV)
     - 1.50% (10.5 mV)
     - s18
   * - static drop of the block, the sum of the two
     - 3.0%
     - 2.12%
     - 2.13%
     - s15, s18
   * - power of the block at TT on the bench workload, each lane's 42.3 mW
       included
     -
     - 198.5 mW
     -
     - s18

Percentages are of the 0.7 V nominal supply. The block therefore leaves
about 0.9% of its 3% unused on each rail. The drop that the chip takes before
the pads (package, bumps and anything above M9) is not part of these figures
and comes on top of them. At the power in the table each rail carries about
0.28 A, or 9 mA a pad on average.

Clocks
------

``core_clk`` must run at 1.1 GHz (909 ps) and ``fab_clk`` at up to 500 MHz
(2.0 ns), with no phase relation between them. In scan shift both run at
10 ns, each from its own pin. Each clock enters at its pin on the north edge,
and the block's own tree carries it from there. The lanes take ``core_clk``
through the top's tree to the clock pin on each lane's east edge, and then
through the lane's own tree.

The block's port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's registers that talk to the
block must therefore be clocked at the block's insertion delay, which the
table gives, so that both ends of a port path see the same edge. For example,
a register of the TCP engine clocked 40 ps after the block's mean arrival
keeps only 320 ps of the receive stream's 360 ps for its clock to output and
wire, and one clocked 40 ps before it needs 40 ps more hold delay, because
the minimum budgets are 0.

====================== ========================== ======== ===================== ==================== ========= ====
clock and registers    entry pin                  sinks    insertion delay (ps)  skew (ps)            port      run
                                                           SS / TT / FF          SS / TT / FF         skew (ps)
====================== ========================== ======== ===================== ==================== ========= ====
``core_clk``, top      ``core_clk``, north edge   4,944    467 / 366 / 309       32.5 / - / -         16.1      s25
``core_clk``, lane     lane ``core_clk``, east    12,810   230 / 174 / 143       21.9 / - / -         13.5      s24
                       edge of each lane, from    a lane
                       that pin
``fab_clk``            ``fab_clk``, north edge    128      146 / 111 / 90        - / - / -            10.2      s25
====================== ========================== ======== ===================== ==================== ========= ====

Insertion delay is the mean arrival at the registers, midway between the
early and late arrival. The skew is read at SS only (a dash marks what was
not read); the top's 32.5 ps is the larger of its two clocks. The top's
registers behind the block's own inputs sit on early leaf buffers of their
own, and its SRAM gates are fed ahead of the registers around them, both
balanced towards the mean since release 1.3 (run record r11); the port skew
limit is 45.5 ps. Skew is the spread between the earliest and the
latest register. Port skew is the largest distance of a register on a port
path from the mean, at SS. The top's figures count its own registers only.
The lanes' registers are reached through the top's tree to each lane's pin
and then through the lane's own tree.

Port budgets between the top and the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block, the lanes' inputs from the top's registers carry minimum
input delays. Such an input can change no earlier than the top's register
clock arrival plus its clock to output and wire. Each budget is the earliest
arrival at the group's pins after the lane's mean register clock arrival,
from flat timing at FF, less 20 ps or a third, whichever is more, rounded
down to whole ps (plan, Lane port budgets). Inputs from the block's own ports
keep 0, and so do all lane outputs.

The arrivals move with each pair of layouts, because the lane's registers
and the top's are clocked by two trees. Release 1.3 was laid out first with
release 1.2's budgets and then with budgets from that first layout, and the
lanes' registers came about 30 ps earlier against the top's in the second.
Each budget is the lower of the two derivations, so it holds for both. In
the second layout, which release 1.3 keeps, every input arrives at least 20 ps or
a third of its arrival after its budget, as the rule asks.
Flat timing of the pair passes with +7.6 ps of hold at FF.

=============== ========== ================ ================
lane inputs     minimum    earliest arrival earliest arrival
                input      first layout     release 1.3
                delay (ps) (ps after the    (ps after the
                           mean, FF)        mean, FF)
=============== ========== ================ ================
``lk_rsp*``     27         47.2             93.6
``lk_ready``    44         67.2             122.3
``cm_rsp*``     48         72.5             131.0
``cm_ready``    33         53.4             127.9
``sw_*``        73         110.8            116.1
``ev_*``        77         124.4            116.5
``mg_*``        73         112.6            109.7
``core_rst_n``  23         43.4             103.2
``lane_id``     584        none (constant)  none (constant)
=============== ========== ================ ================

The block's own inputs (``rx*``, ``dma*_ready``, ``cmd_*``, ``evt_ready``,
``ahb_*``, ``scan_in``) keep a minimum input delay of 0 at the mean register
arrival, because the chip's minimum is not known. The top's clock tree stage
gives the registers behind ``cmd_*``, ``evt_*`` and ``ahb_*`` a leaf buffer of
their own beside their old one, of the weakest size that clocks them at
least 5 ps before the mean at FF, so that these inputs need few hold buffers
(run records r10 and r11). An integrator who can give a larger minimum delay
at these ports loses nothing by it.

A rebuild of the top from the lane's hand-off views must keep these, and a
change to either level's clock tree moves the measured figures. ``make
flat-timing`` prints them again at each corner, and its hold check at FF
judges the pair.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous inputs, each synchronised
inside the block. Each must be held low for at least 16 cycles of its own
clock with that clock running. Either may be asserted alone or both
together, and no order between them is required. Neither pin needs to change
in step with its clock. A pin reaches its synchroniser up to 800 ps after it
changes, so a change less than 800 ps before a rising edge of its clock can be
seen one edge later. The block therefore takes an AHB access whose address
phase starts at the third rising edge of ``fab_clk`` after ``fab_rst_n`` rises,
or later, and no port accepts a transfer at or after the fourth rising edge of
``core_clk`` after ``core_rst_n`` falls. The testbench checks each
reset alone and both together at that length. What each reset clears, when
the ports take transfers again and how an AHB access in flight ends are given
in *Interface of ASTRAGAL-PVE*, section Resets.

After a core reset the block clears its tables for about 2,060 core cycles
and accepts no stream beat, post or core-side register access until then.
Firmware polls STATUS[0] before its first core-side access.

Scan
----

Scan is full. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 20
chains in all, and never mixes clocks. Once the clock tree is built, each
level's chains are stitched again in the order of its tree, so that
neighbours on a chain share most of their clock path and the shift paths
need almost no hold buffers (the design plan, section Scan). The order of
the flops along a chain therefore follows the tree, not the floorplan, and a
chain's ends may lie far from its pins. Every register
is on a chain except the twelve flops of the top's synchronisers (both stages
of the two reset synchronisers and of the bridge's four level synchronisers).
The scan flops have an inverting output, so a chain may return its input
inverted, as the last column shows.

========================= ============ ========== ====== ========= =======
chain (pin bit)           runs through clock      length inverters inverts
========================= ============ ========== ====== ========= =======
``4*L``, ``4*L+2``        lane ``L``   core_clk   3,202  2 to 8    no
``4*L+1``, ``4*L+3``      lane ``L``   core_clk   3,203  2 to 8    yes
16                        top          core_clk   1,646  4         no
17                        top          core_clk   1,647  5         no
18                        top          core_clk   1,647  1         no
19                        top          fab_clk    120    3         yes
========================= ============ ========== ====== ========= =======

Lengths and inversions are traced by the project's scan shift check, which
shifted a random pattern through every chain of the release 1.3 layouts and
compared it at the far end. Each scan flop inverts, so a chain inverts when
its flops and the inverters on its shift path add up to an odd number. The
lane's own chains pass no inverter, so each lane chain inverts by its length
alone (3,202 flops, or 3,203). The inverters counted for them lie at the
top, between the block's pins and the lane's, in even numbers, where timing
repair buffered those wires with pairs of inverters (two for lanes 0 and 1,
four for lane 2, six or eight for lane 3). On the top's own chains timing
repair left 4, 5, 1 and 3 inverters, so chains 17
and 18 do not invert although their length is odd, and chain 19 inverts
although its length is even. A later layout moves these counts, so a test
program takes each chain's inversion from the same trace of the hand-off
netlist (``make scan-pve_top``, whose ``chains.txt`` lists length,
inverters and parity).

At release 1.2 the traced tops gave chains 17, 18 and 19 the inversions no,
no and yes as well. The table of release 1.1's notes, which read yes, yes
and no there, had been traced from the top of release 1.0 (s13). The 32
spare flops of a lane and the 24 at the top stand on no chain. The longest
chain needs 3,203 shift cycles, 32.0 us at 10 ns.

================== ============================= ==============================
pin                scan shift                    functional
================== ============================= ==============================
``scan_en``        1                             0
``test_mode``      1 (clock gates held open)     0
``core_clk``       10 ns, own pin                909 ps
``fab_clk``        10 ns, own pin                2.0 ns
``core_rst_n``     high in the shift check       as the chip drives it
``fab_rst_n``      high in the shift check       as the chip drives it
================== ============================= ==============================

The scan pins are timed at 3.0 ns in and out in shift. Capture cycles were
not timed as a mode of their own and no pattern generation was run.

Contracts with the neighbours
-----------------------------

Receive TCP engine
  Hands over whole PDUs, framed by PLEN, each at least 24 bytes, in order per
  queue. It may stall at any beat.

Placement DMA
  Takes the validated streams. A beat with ``poison`` on the last beat of a
  PDU means that the PDU's data must be discarded. ``flags[2]`` on a
  CapsuleResp means that its command had a data digest error. Its ready must
  not wait for an event of the same lane. Since release 1.4 a lane's event
  for a PDU with an error code leaves only after that PDU's last beat has
  left the delay line, which needs the DMA to take the beats ahead of it
  (interface specification, Quarantine buffer).

Transmit engine
  Assigns wire CIDs whose low 11 bits are unique across all queues of the
  port, and restores the host's CID on completion. Posts each command on the
  ``cmd_`` port and sends it to the controller only once the post has taken
  effect (``cmd_ready`` high again). A CID is reused only after the CQE of
  its earlier command has left on the dma stream, since that CQE leaves
  after the retire. No release message exists.

Completion engine
  Drains the event queue. ABORT events complete commands that a sweep
  ended, and a DDGST event with SUCCESS in its detail completes a command
  that finished with a data digest error. A stalled event queue stalls the
  sweep and, once the lanes' own event buffers are full, the lanes' intake.

Firmware
  Enables queues through their queue contexts, reads and frees quarantined
  headers, and releases a quarantined queue after its SWEEP_DONE by clearing
  the quarantined bit in the lane's queue context and in the chain table.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a later logic fix
can be made by changing metal only. Since release 1.3 they are part of the
base flow: the global placement stage adds them once the other cells are
placed, in clusters of 14 cells, one cluster on each point of a square grid
over the core. Every input of a spare is tied to a tie cell of its own cluster and
every output is left open, so the spares do nothing until an ECO wires them
in. Each cluster holds the cells below. Each gate is tied to the level at
which Liberty gives it the least leakage at TT.

=============================== ======================= ======= ==============
function                        cell                    count   inputs tied
=============================== ======================= ======= ==============
inverter                        ``INVx2_ASAP7_75t_R``   2       high
buffer                          ``BUFx2_ASAP7_75t_R``   1       low
NAND2                           ``NAND2x1_ASAP7_75t_R`` 2       low
NOR2                            ``NOR2x1_ASAP7_75t_R``  2       high
AND-OR-invert, 2-1              ``AOI21x1_ASAP7_75t_R`` 1       high
OR-AND-invert, 2-1              ``OAI21x1_ASAP7_75t_R`` 1       low
AND-OR, 2-2 (the mux)           ``AO22x1_ASAP7_75t_R``  1       high
XOR2                            ``XOR2x1_ASAP7_75t_R``  1       high
scan flop, inverting output     ``SDFHx1_ASAP7_75t_R``  1       low, clock too
tie high                        ``TIEHIx1_ASAP7_75t_R`` 1       drives 15
tie low                         ``TIELOx1_ASAP7_75t_R`` 1       drives 12
=============================== ======================= ======= ==============

ASAP7 has no two-input multiplexer in any threshold flavour. A mux is made
of the AO22 with one of the cluster's inverters on its select. The flop is
the design's own scan flop, so that an ECO can put it on a chain.

The grid is centred on the core. Its points are at x = x0 + p i and
y = y0 + p j in the level's own coordinates, counted from the south-west
corner of its outline. A point that falls on a macro, a lane or a placement
blockage (the SRAM halos and the channels between the lanes) gets no
cluster. The legaliser then puts the cluster's cells into free sites next to
the point, while every other cell stays where global placement put it, and
the stage stops if any of them lies more than 6 um (x plus y) from it. The
grid and the counts follow from the floorplan alone.

=================== ========= =================== =============== ======== ===========
level               pitch p   first point         points          clusters spare cells
                    (um)      x0, y0 (um)         (i by j)
=================== ========= =================== =============== ======== ===========
``pve_lane``, each  21        4.206, 11.190       8 by 5          32       448
``pve_top``, own    40        19.320, 5.990       7 by 12         24       336
=================== ========= =================== =============== ======== ===========

That is 1.2% of a lane's 37,447 placed cells (spares apart) and 0.9% of the
top's 37,342 at release 1.3, and 2,128 spare cells in the block. The top had
28 clusters at release 1.2; with the bank stacks 14.3 um further west, four
points of the column at x = 179.32 now fall on bank halos. Only the top's columns
at x = 179.32 (between the lanes and the west bank stack), 219.32 (between
the banks of the east stack) and 259.32 (outside the 2048x39 strip) lie
outside the lanes. A cluster takes 1.53 um2 of sites, so the spares add
0.3 points to a lane's utilisation. The lane is one layout placed four times,
with its south-west corner at x = 5.130 and y = 1.392 (lane 3), 115.536,
230.016 and 344.496 (lane 0) in the block, so a fix inside the lane uses the
same spares in all four copies. The lane of release 1.3 is 155.412 um wide
(169.668 um at release 1.2), so its grid starts further west.

A spare is named ``spare_I_J_FUNCTION_K`` after its grid point (for example
``spare_3_2_nand2_1``, the second NAND2 of column 3, row 2). The tie cells
are ``spare_I_J_tiehigh`` and ``spare_I_J_tielow``, on the nets
``spare_I_J_high`` and ``spare_I_J_low``. The global placement stage lists
every cluster with its grid point in ``reports/spares.rpt``. Spares are placed fixed, so
that later legalisation works round them, and every spare but the flop is
``dont_touch``, so that timing repair neither sizes nor removes it. The flop
is left free, because a ``dont_touch`` flop stops the clock tree builder.

Spare flops have D, SI, SE and the clock pin tied low. They are on no clock
tree and on no scan chain, so they add no sink, skew or clock power. A timing tool lists their clock pins as
unclocked register pins (32 in a lane, 24 at the top), which is expected.

A metal-only ECO uses the spares in this way:

#. Find the nearest cluster that has the function needed, from the grid
   above or ``reports/spares.rpt``. Two spares of one cluster can be chained
   (a NAND2 and an inverter make an AND2).
#. Cut each input that the fix uses from its tie net, and connect it to its
   new net. Connect the output to its loads. Inputs that the fix holds at a
   constant stay on the cluster's tie high or tie low net.
#. Change only wires and vias. Every cell, tap and filler keeps its place,
   so the base layers stay as they are.
#. A spare flop needs its clock from a leaf net of the tree: connect its
   clock pin to the net of the nearest leaf clock buffer that drives
   registers of the same clock, and check skew and the leaf's slew. Its SE
   and SI go to ``scan_en`` and to a neighbour on a chain, or the flop stays
   off scan and is listed as such. Its output is QN, so a spare inverter
   gives the true value where needed.

For example, a two-input AND near the grid point (67.206, 32.190) of a lane
takes ``spare_3_1_nand2_0`` and ``spare_3_1_inv_0``. Both NAND inputs are cut
from ``spare_3_1_low`` and joined to the two signals, the NAND output drives
the inverter's input, which is cut from ``spare_3_1_high``, and the
inverter's output drives the loads.

The fix is routed by ``flow/eco_metal_route.tcl`` and
``flow/eco_metal_join.tcl`` (``make eco-metal-LEVEL``), after a patch script
in ``eco/`` that wires the spares in and lists the nets that it changed. Only
those nets get new wire, on M2 to M4 with M1 in the pins, so the lane's clock
trunks and straps on M5 and M6 stay as signed off. A net that only gains a
load, such as the leaf clock net of a spare flop, keeps its wires, and a
branch from the new pin joins one of its own segments on M2 to M4. A net that
loses a pin, such as a cluster's tie net, loses its wire in the patch and is
routed again. ``scripts/eco_metal_compare.py`` then holds the routed DEF to
the start: every component, supply net and unlisted net must be unchanged
byte for byte, and no wire or via on M5, M6, V4 or V5 may change.

Release 1.4 tried its fix on the spares first and took new cells in the end
(run record e02), so every spare of release 1.3 is still free: 32 clusters
of 12 logic cells, one flop and two ties in each lane, 24 at the top. The
trials show what the next metal-only fix can expect. A spare is a
single-strength RVT cell, and the gates of a fix spread over several
clusters 21 um apart, so each level of spare logic cost 100 to 230 ps at SS
with its wire in the lane. A fix of two or three levels off the critical
paths fits. The 1.4 fix, which fed a new wait into the event port's register
enables (at +17 ps before the fix), missed setup by 224 ps and more. The
patch itself is found on the routed netlist by ``scripts/eco_rectify.py``
and mapped onto the spares by ``scripts/eco_spares.py``, so that a new fix
starts from its RTL patch and the flow's make rules.

Estimates
---------

The SRAM macros have a typical Liberty view only. They are timed at every
corner from that view with a 10% derate in place of the 5% on-chip
variation, and their power is what that view and the specification's figures
for the drop analysis give. These figures therefore rest on typical-only
views and are estimates:

- setup and hold slack on every path that starts or ends at an SRAM, which
  includes the block's closest SRAM path, the write phase of a command
  context bank (the memory plan, section Command contexts),
- the SRAM arcs inside the block's slow and fast timing views,
- the block's power and the static drop in the power table,
- the clock arrival at the SRAM clock pins, which the clock table leaves out.

Hand-off views
--------------

``make handoff`` writes the files below into ``build/handoff/pve_top/``
and ``build/handoff/pve_lane/`` from each level's last database
(``12_eco``), the layout of release 1.3. The ECO of release 1.4 writes the
same files into ``build/eco/handoff/`` from its own last database
(``15_final``; ``make eco-pve_lane-final``, ``make eco-pve_top-final``), and
these are the files of release 1.4. At the top only the GDS and the timing
of the lanes change with them, since the top's own layout stays that of
release 1.3. The chip places
``pve_top``. The lane's files serve a flat analysis of the block or a
rebuild of the top, and are written in the same way. Each SDC and GDS comes
with a short check report beside it (``.sdc.txt``, ``.gds.txt``).

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - file
     - what it is
     - how it is made
     - valid for
   * - ``LEVEL.gds``
     - Layout of the level, top cell ``pve_top`` (or ``pve_lane``). At the
       top the four lane cells hold the lane's own layout. The SRAM cells
       (``fakeram7_128x64``, ``fakeram7_2048x39``, ``fakeram7_64x256``) are
       empty, because the kit ships no layout for these macros.
     - The signed-off GDS of the level, copied and checked: one top cell of
       the level's name, every cell but the SRAMs holds shapes.
     - Placement and chip assembly in R0, with the SRAM layouts put in by
       the chip from the memory vendor's files. DRC and LVS of the whole
       chip need those layouts.
   * - ``LEVEL.lef``
     - Abstract. Signal pins with their shapes (top: 580 on M4 west, 772 on
       M4 east, 222 on M5 north). VDD and VSS pins are the supply straps as
       built. Every layer up to the level's top signal layer is blocked over
       the whole die. Above it only the supply gaps are blocked.
     - Written from the routed database by ``flow/abstract_lef.tcl``, in the
       slow session of ``flow/views.tcl`` with ``HANDOFF=1``.
     - The top: the chip routes nothing over the block, since the block uses
       M1 to M7 everywhere and M8 and M9 carry its mesh (pins on M8 and M9,
       the chip lands its bumps on the M9 straps). The lane: blocked on M1
       to M6 with its supply pins on M6, so the top may cross it on M7.
       Placement in R0 only. The abstract has no antenna data.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the level, one cell, at SS, TT and FF. Functional
       mode (``scan_en`` and ``test_mode`` low). Setup and hold of every used
       input against ``core_clk`` or ``fab_clk``, clock to output of every
       output, the clock tree latency and the clocks' minimum period and
       pulse width. The area is the die's.
     - ``write_timing_model`` on the routed layout with its SPEF, one corner
       in a session of its own, from the level's model SDC, which is the
       functional SDC without port drivers.
     - A chip-level timing run that applies its usual 5% cell-delay derate
       to the block as to any cell. The setup and hold values already hold
       the block's own 5% and the SRAMs' 10% and take no further derate.
       Inputs without an arc are unused (``rx*_bytes``, ``ahb_htrans[0]``)
       or held by the mode. Shift mode has no model.
   * - ``LEVEL.v``
     - Gate netlist of the routed layout. Lanes and SRAMs appear as
       instances of ``pve_lane`` and the ``fakeram7_*`` macros.
     - Written from the routed database, without the tap and filler cells,
       which have no Liberty view and no pins.
     - Timing with the SPEF (linked and timed in OpenSTA). It differs from
       the netlist that sign-off read only by the taps and fillers. No
       simulation or equivalence run was made on this file. For LVS the
       taps and fillers must be added back from the layout.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed layout, one file a corner.
     - Copies of the layout's own extraction. ASAP7 has one set of
       extraction rules, so the three files are the same.
     - Timing of ``LEVEL.v``. A flat run of the block reads the lane's SPEF
       with ``-path u_laneN`` for each copy.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, flat: clocks, case analysis, port budgets,
       port drivers and loads, derates and the crossings' bounds.
     - The mode's SDC read in a session of the routed layout once its
       parasitics are in, then written out as plain SDC. Port budgets count
       from one register's clock pin (``-reference_pin``), the register on
       an ungated clock branch nearest the mean arrival. The file is read on
       its own against ``LEVEL.v`` and the slow SPEF in a fresh OpenSTA
       session, which must give no message and no unconstrained endpoint
       beyond those that the mode's own SDC leaves in that tool.
     - Timing of ``LEVEL.v`` with its SPEF, alone or inside the chip. It
       names cells and pins of the netlist, so it does not apply to the
       Liberty model.
   * - ``LEVEL.png``
     - Picture of the routed layout.
     - Drawn from the routed DEF.
     - Reference only.
