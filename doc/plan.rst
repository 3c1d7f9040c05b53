ASTRAGAL-PVE design plan
========================

ASTRAGAL-PVE checks every NVMe/TCP PDU that the receive TCP engine hands over
on the four lanes of one 400GbE port, and forwards the good ones to the
placement DMA. The chip carries two of these blocks, one per port. The block
is closed in ASAP7 at 1.1 GHz on the new SRAM release, which withdraws the
256x64 single-port macro.

This plan is the specification. The ports, checks, contexts, events,
registers and resets are in the interface specification, the tables and
their read paths in the memory plan, and the review of this plan in the
design review. Here we cover the structure, the clocks, the floorplan, the
power grid and the sizes and margins that follow from them.

Structure
---------

The block has two levels. ``pve_lane`` is hardened once and placed four
times (``u_lane0`` to ``u_lane3``). ``pve_top`` holds the lanes and the state
that all lanes share.

Each lane is a straight pipeline from west to east. A beat enters the input
register, the header is captured from the first two beats and checked
against the queue's context, both digests are computed on the incoming beats,
and the command's context is looked up in the top. The beats wait in a delay
line until the verdict is known, are realigned to the data offset and leave
on the dma stream. Commits go back to the top in PDU order.

The top holds the 2,048 command contexts in 16 banks behind a crossbar, the
chain unit with the chain table and the abort sweep, the event queue, the
command post port and the AHB-Lite register file with its bridge to the core
clock.

========================= ============================================= =========================
unit                      job                                           memories
========================= ============================================= =========================
``lane_rx``               input register, skid buffer
``lane_hdr``              header capture, fields, checks
``lane_qctx``             queue contexts                                4 x 128x64
``lane_hcrc``             header digest
``lane_dcrc``             data digest, 128 bits a cycle
``lane_cmd``              lookups, in-order commits, in-flight merge,
                          sweep requests
``lane_dly``              delay line
``lane_align``            data realign to PDO
``lane_tx``               output register, skid buffer, poison
``lane_qbuf``             quarantine buffer                             1 x 64x256
``lane_ctl``              counters, status, management, events
``top_xbar``              crossbar: ten requesters, sixteen banks
``top_cctx``              command contexts and bank controllers         16 x 128x64
``top_chain``             chains, posts, the sweep                      1 x 2048x39
``top_evq``               event queue, ``EVQ_DEPTH`` entries
``top_cmdin``             command post port
``top_ahb``               AHB-Lite slave, registers, bridge
``top_rst``               reset synchronisers
========================= ============================================= =========================

Clocks and modes
----------------

``core_clk`` (909 ps, 1.1 GHz) runs the lanes and the top's shared state.
``fab_clk`` (2.0 ns, 500 MHz, asynchronous to it) runs only the AHB slave and
the fabric half of the bridge.

The only crossings are the bridge's request and busy levels, each through a
two-flop synchroniser (``cell_sync``), the bridge's held address and data,
which the core side takes only after its synchronised request rises, and the
core-ready status. Each is bounded in the constraints by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. We use
no clock groups, so every other path between the clocks would show up as a
violation.

Both resets are asserted asynchronously and released synchronously by
``top_rst``. Every other register resets synchronously, so that every flop
can become a scan flop. The core reset reaches each lane through a register,
as a synchronous reset.

=========== ================================= ==================================
mode        clocks                            case analysis
=========== ================================= ==================================
``func``    core_clk 909 ps, fab_clk 2.0 ns    scan_en 0, test_mode 0
``shift``   both clocks 10 ns, own ports       scan_en 1, test_mode 1
=========== ================================= ==================================

Targets are timed at SS, 0.63 V, 100 C with 5% on-chip variation early and
late, 25 ps of setup and 10 ps of hold uncertainty. Hold is also timed at
FF. The SRAMs have a typical view only and carry a 10% derate.

Clock gates are the wrapped ICG, with its test enable on ``test_mode``. They
sit on the delay line, the header capture, the event queue entries and the
register file, where wide registers load only now and then. Since release
1.1 the top also gates its 17 SRAM macros, each by its chip enable, and the
register groups of the bank controllers, the crossbar's input registers and
the event queue's lane inputs (top design notes, Clock gating): 81 gates
cover 3,613 of its 5,072 registers. The macros' view charges a whole access
to every clock edge, so an idle macro cost 2.96 mW. Since release 1.3 the
lanes do the same: 151 gates cover their five macros and 9,951 of their
12,810 registers (lane design notes, Clock gating; run record g01).

Both clock trees are built of LVT buffers (BUFx12f, x16f, x24), which brought
the lane's tree from 370 to about 240 ps of latency at SS and the top's
registers from about 620 to about 450 ps (run record r09).

Scan
~~~~

Scan is full: every register but the synchronisers' (both stages of the two
reset synchronisers and of the bridge's four level synchronisers, twelve
flops) becomes an SDFH scan flop after the floorplan. ASAP7's scan flop has
only an inverted output, so a chain may invert. Each lane has four chains and
the top has twenty ports: sixteen pass through the lanes, three cover the
top's ``core_clk`` registers and one its ``fab_clk`` registers. Chains never
mix clocks and never end on a synchroniser's first stage, because only the
scan flops are chained and the synchronisers keep their plain flops.

The chains are stitched twice. After the first global placement they are
stitched by location, so that placement and its repair see the scan wiring.
Once the clock tree is built they are stitched again in the order of the
tree, before timing repair. The reason is hold on the shift paths. A shift
path runs from one flop's output straight into its neighbour's scan input,
so it has almost no delay of its own, and it meets hold only if the
capturing flop's clock is not later than the launching flop's by more than
the flop's clock to output less the hold time, the 10 ps of uncertainty and
the layout's 10 ps margin. Two flops on one leaf buffer share their whole
clock path but the last wire, so the timer's common-path credit takes up
their skew. Two flops on far branches share only the top of the tree, and
the early and late derates on the rest of their clock paths cost them about
18 ps of hold slack.

On the lane's release 1.0 clock tree, before repair, the location chains
showed this plainly (run r08):

=================================== ======== ========================= ============
step along the chain                links    median hold slack (ps)    under 10 ps
=================================== ======== ========================= ============
both flops on one leaf buffer       6,451    25.5                      2
leaves under one parent             1,645    21.0                      50
leaves further apart                4,373    7.4                       2,991
=================================== ======== ========================= ============

So the order that matters is the tree's, not the clock arrival itself. A
chain ordered by arrival alone would step between far branches at almost
every flop. The re-stitch walks each chained clock's tree depth first from
its port, through buffers and clock gates. At every buffer it visits the
flops on its own net and each branch below it whole, the nearest first, so
that a chain leaves a branch only once. Within a leaf the flops are put in a
short path (nearest first, then improved by 2-opt), since their order costs
no hold. The flops of each clock are then cut into its chains in that order,
with lengths as equal as they can be (3,171 or 3,172 in a lane). No lockup
latch is needed, because no step is left that hold buffers cannot pad in one
or two cells. Chain ends may now lie far from the scan pins, which costs a
few long wires.

On the lane (run r08) the steps under the hold margin fell from 3,043 to 19,
and the chains' wire from flop to flop grew from 22.9 to 27.7 mm. The chains
of hold buffers that end at a scan input fell from 3,182 to 30. The
re-stitch writes both figures into its report, ``reports/scan_chains.rpt``.

Floorplan
---------

The outline is portrait, about 1 : 1.6, so that four lanes stacked north to
south each keep the 46.8 um quarantine macro and a full width of logic.

::

   north: cmd_, evt_, ahb_, scan, clocks (over the top column)
   +----+------------------------------+--+---------------------------+----+
   | rx |  u_lane0                     |ch|  top column               | dma|
   | 0  |                              |  |  AHB, bridge, evq, cmdin  | 0  |
   |    +------------------------------+  |  bank stack A | B  chain  |    |
   | rx |  u_lane1                     |  |  (MY)  spine (R0) + sweep | dma|
   | 1  |                              |  |        crossbar   2048x39 | 1  |
   |    +------------------------------+  |        (middle)   strip   |    |
   | rx |  u_lane2                     |  |                           | dma|
   |    +------------------------------+  |                           |    |
   | rx |  u_lane3                     |  |                           | dma|
   +----+------------------------------+--+---------------------------+----+

The lanes are one abstract in R0, stacked in lane order with 8 um channels
(the limit is 12). Their rx pins face the top's input buffers on the west
edge. Their dma pins, lookup and commit ports, event, sweep and management
ports, clock, reset and scan pins are on the east edge, facing the top
column. Inside a lane the data flows west to east. The lane's macros sit on
its north and south edges with their pins facing the logic, staggered along
the lane so that their 4 to 5 um halos never face each other across it.

The top column holds the 16 banks in two stacks of eight over the full
height, pins facing a shared spine of bank controllers (west stack mirrored,
east stack R0). The crossbar sits at the spine's middle height, so that no
lane and no bank is more than about 180 um from it. The 2048 x 39 strip
stands on the column's east side with the chain unit between it and the
banks. The AHB slave, bridge, event queue and command port sit at the north
end under their pins. The dma outputs cross the column on M6 over the macros
to their output buffers at the east edge.

Layers and power
----------------

Lanes route on M1 to M6 and bring their supply pins out on M6. The top
routes on M1 to M7, crossing the lanes on M7 only. M8 and M9 carry the top's
power mesh, and M7 straps reach down to the lanes' M6 pins.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1.0% inside a lane and 2.0% at the top. For the drop
analysis each macro of 128 words or fewer counts 1.0 mW, each 64x256 1.5 mW
and the 2048x39 3 mW, all active.

The chip feeds the block from a bump array over it. The bumps stand on a
square grid of 43.2 um, and VDD and VSS alternate on it as on a checkerboard,
so each rail has one bump in every 3,732 um2 and its nearest bumps of the
same rail are 61.1 um away along the diagonals. Each bump lands on a pad of
21.6 um on M9. Over the 278.64 x 451.98 um die that gives six columns and ten
rows, 30 pads for each rail.

The pitch is that of a fine-pitch bump array (micro bumps are made at 40 to
55 um). A coarse flip-chip array of about 150 um would need a thick metal
above M9 to spread the current, and the kit has none, since M9 has the
same 0.40 ohm per square as M7 in the drop analysis. The pad is half the bump
pitch, the usual bump diameter at a given pitch. The pitch is also eight
pitches of the M9 strap pairs, so every pad covers the same straps.

Power grid
~~~~~~~~~~

Each layer above M6 carries VDD and VSS straps in pairs. The M8 and M9 mesh
covers the whole block, and its M9 straps are the block's supply pins.

========= ========== =========== ================ ==================================
layer     direction  width (um)  pitch a net (um) where
========= ========== =========== ================ ==================================
M1, M2    rails      0.018       0.54             rows of the top column
M5        vertical   0.12        5.4              top column
M6        horizontal 0.288       5.4              top column
M7        vertical   0.544       10.8             top column and channels
M7        vertical   0.544       5.4              over the lanes, down to their M6 pins
M8        horizontal 1.6         5.4              whole block
M9        vertical   1.6         5.4              whole block, supply pins
========= ========== =========== ================ ==================================

The pair spacing is 0.192 um on M7 and 1.0 um on M8 and M9. M6 to M7 vias
use a cut pitch of 0.34 x 0.08 um and M8 to M9 vias 0.114 um, because the
default arrays break the spacing rules of the kit's deck.

The top's drop analysis sees each lane as its abstract and draws each lane
pin's share of the lane's 41 mW at the middle of the pin. All four lanes'
current therefore enters the top grid on one vertical line over the lanes'
middle (x = 88.07 um), 19 points a lane for each rail. We centre one VSS and
VDD pair of the lane M7 straps and one pair of M9 straps on that line, and
the other straps follow at their pitch. The grid script finds the lanes by
query and computes both offsets from the lane's width and place.

We keep M7 over the lanes at 5.4 um, half the column's pitch, which leaves
about three quarters of M7's tracks over the lanes free. The top's signals
crossed the lanes on M7 for only 0.4 mm in the first routed top (r05),
against 76.5 mm on M7 over the column. A pitch of 2.7 um over the lanes
dropped 0.17% less on VDD, but it took a quarter of M7's routing resources,
and its route missed setup at the dma2 and dma3 outputs by 22.6 ps in the
flow's own timing after repair.

Feed points
~~~~~~~~~~~

Sign-off feeds each rail at points on its M9 straps, not over the whole
pins. ``scripts/power_sources.tcl`` reads the database of the power grid
stage, centres the bump array on the die, keeps the pads that lie wholly
inside it, and moves the columns by less than half a strap pitch (0.756 um
here) onto the middle of a VSS and VDD pair of M9 straps. Each pad then
covers four M9 straps of its own net, at 1.3, 4.1, 6.7 and 9.5 um on either
side of its centre, and the script puts five points on each of them, 4.32 um
apart within the pad. That makes 20 points a pad and 600 a rail. The script
writes the ``[power]`` sources of the sign-off configuration, which are
committed with it and written again whenever the die or the M9 straps move.

Drop
~~~~

The limit is 2.0% a rail at the top, which leaves 1.0% to the lane.

========================================= ============ ============
grid and feed                             VDD          VSS
========================================= ============ ============
old grid, fed over the M9 pins (s02)      3.09%        3.35%
old grid, fed at the bumps, 20 um pads    6.13%        5.98%
new grid, fed at the bumps                1.54%        1.42%
========================================= ============ ============

The old grid's figures are from the routed top of r05 and the new grid's
from its own route (run i01), each with the lanes at the 41.1 mW of their
own run (s03) and the top at 246 mW.

The worst points are the lane nodes on the middle line, in ``u_lane3`` for
VDD and ``u_lane1`` for VSS. The worst cells of the top column, the bank
SRAMs, drop about 1.0%. With the lane's own 0.68%, a lane cell sees about
2.2% of the 3% per rail.

The table below splits the drop at the worst lane node along its path. We
made each part ideal in turn, from M9 down, and took the difference, with
sign-off's resistances and powers on the placement of the first routed top.
On the new grid that placement gives the same 10.8 mV as the grid's own
route.

==================================== ================== ==================
part of the path                     old grid, VSS,     new grid, VDD,
                                     M9 pins (mV)       bumps (mV)
==================================== ================== ==================
M9, from the bumps                   0.0                2.9
M8 to M9 vias                        0.3                0.3
M8                                   3.3                2.1
M7 to M8 vias                        0.5                0.2
M7                                   6.7                1.1
M6 to M7 vias onto the lane pins     2.0                2.8
lane pin, middle to nearest via      10.7               1.4
total                                23.5               10.8
==================================== ================== ==================

In the old grid the lane pins and the M7 straps near the lanes' middle took
three quarters of the drop. Note that the lane pin's part depends on how far
the pin's middle is from the nearest M7 via, which is why a pair sits on the
middle. If the lane's abstract were fed along the whole pin, as the lane is
in its own run, that part would move to the lane's own share.

Sizes
-----

The first estimate was about 26,000 cells per lane and 17,000 of the top's
own, 121,000 in all, with 37 macros. Trial synthesis at the slow corner, with
registers kept as the RTL names them, gave these counts:

=================== ========== ========== ===========================================
level               planned    measured   largest units
=================== ========== ========== ===========================================
``pve_lane``, each  26,000     32,408     lane_cmd 13,597, lane_dly 5,091,
                                          lane_dcrc 2,938
``pve_top``, own    17,000     21,213     top_cctx 8,703, top_xbar 5,600,
                                          top_evq 1,196
block               121,000    150,845
=================== ========== ========== ===========================================

The top's own count is 21,213 at ``EVQ_DEPTH`` 8, 21,672 at 16 and 23,105 at
32. The requirements set the depth once, within 8 to 32, to bring the top
nearest its estimate, so ``EVQ_DEPTH`` is 8. No depth brings the top near
17,000: the bank controllers (about 550 cells each) and the crossbar (about
5,600) take most of it, as the review expected. In the lane, most of
``lane_cmd`` is its per-PDU state (decision tokens, header records and the
commit table for up to fifteen PDUs in flight), and the delay line holds 28
beats of about 140 bits, because a headers-only PDU's beat waits for its
RETIRE answer and, under bank contention, a round trip can take 14 cycles.
These limits were raised after the first synthesis, which counted 20 beats
and eleven PDUs, and they add about 4,800 cells to a lane. The planned
sizes are therefore corrected to the measured ones, about 37,900 per lane
and 21,200 for the top, about 173,000 in all. Neither level was padded or
cut to reach a figure.

The direct commits (design review R3-2) added about 2,350 cells to each lane
and 8,600 to the top. At RTL freeze synthesis counts 40,549 cells per lane
and 29,741 of the top's own, 191,937 in all, with 37 macros. Each level's
synthesised netlist stays within the sign-off limit of 1.5 times the figure
in its limits (78,000 for the lane, 51,000 for the top).

The counts above are of the synthesised netlist, the figure that the plan's
estimates and the limits name. With the clock gates of release 1.1 the top
synthesises to 26,404 cells. Layout adds cells of its own, and the table
below counts the routed cells of each level by what made them (``make
cell-classes-LEVEL``) at release 1.0 (run record r07) and 1.1 (the signed-off
layouts, commit f7a7126). Taps, end caps and fill are left out of the standard
cells, as in the run table.

================================== ======== ======== ======== ========
routed cells                       lane     lane     top, own top, own
                                   1.0      1.1      1.0      1.1
================================== ======== ======== ======== ========
from synthesis (logic, flops,      39,429   39,476   27,837   24,669
gates)
clock tree buffers                 616      351      223      356
port buffers                       672      674      1,465    1,510
setup and slew repair buffers      3,654    3,680    24,003   7,883
logic rebuilt by timing repair     1,703    1,549    4,225    2,205
hold buffers                       5,106    984      1,635    2,067
tie cells                          1        1        24       2
standard cells                     51,181   46,715   59,412   38,692
well taps and end caps             2,325    2,226    13,337   12,981
================================== ======== ======== ======== ========

At release 1.0 repair on the long wires of the column and over the bank
stacks doubled the top's count; most of those buffers were cures against
coupling that no limit asks for, and the rest came from a wire model of the
lower layers on nets that the router takes higher (run record r09). In the
lane most hold buffers padded scan shift paths; the chains are now stitched
again along the built tree (run record r08). The top's hold buffers sit
mostly at the SRAM inputs, which want 50 ps, and behind the lanes' outputs.

Block outline
~~~~~~~~~~~~~

The block's outline was fixed at RTL freeze, from the frozen RTL's
synthesis, and has not changed since: its die, rows, pins and pin order are
those of release 1.2, which the top's sign-off configuration holds against
a copy of that release's layout (``signoff/release_1.2``).

At RTL freeze the lane's synthesised cells and macros covered 9,738.7 um2.
At 56% utilisation that is a core of 17,391 um2. We shaped it at 0.62
(height over width), which makes the stacked block about 1 : 1.6, and
rounded it up to whole sites and an even number of rows: 167.508 x
104.220 um. With a 1.08 um margin on each side the lane was 169.668 x
106.380 um, and the block below was sized round it.

Since release 1.3 the lane's outline follows its netlist, so that its
utilisation stays at 56%. The height stays at 104.220 um, so that the four
lanes still fill the block's height and face its west-edge pins in lane
order, and the width is the netlist's area at 56% over that height, rounded
up to whole sites. The clock-gated lane of release 1.3 synthesises to
8,941.7 um2, which gives a core of 153.252 x 104.220 um and a lane of
155.412 x 106.380 um. The floorplan check fails if the height differs or the
width is more than one site off that rule. The lanes keep their place in
the block (south-west corners at x = 5.130 um), and the 14.3 um that they
give up stays in the top column, east of the chain table.

The top column holds two stacks of 128x64 banks (16.72 um wide each) with
their 4.5 um halos on both sides, the 14 um spine of bank controllers between
them, 8 um for the chain unit and the 20.33 um wide 2048x39 strip, 93.77 um in
all. The block's core is then:

================ ===================================================== ==========
dimension        sum                                                   um
================ ===================================================== ==========
width            4 (input strip) + 169.668 (lane) + 8 (channel)        276.480
                 + 93.77 (column) + 1 (macro snapping), on the sites
height           4 x 106.380 (lanes) + 3 x 8 (channels), on even rows  449.820
================ ===================================================== ==========

With the 1.08 um margin the die is 278.640 x 451.980 um, 1 : 1.62, and
125,941 um2. We proposed that figure, 125,941 um2, as the goal that the
limits carry on ``die_area_um2``. The channels between the lanes stay at
8 um (12 at most), and so does the channel between the lanes and the top
column since release 1.3, and the lanes fill the block's height exactly.

Lane port budgets
-----------------

The lane is timed alone, so each of its ports needs an input or output delay
that stands for the top's part of the path. We derive every lane budget from
the block budget at the same interface and from where the lane sits in the
floorplan. All budgets count from the mean clock arrival at the registers, at
both levels, so the top must balance its tree to the lanes' registers for the
figures to add up. The period is 909 ps and the setup uncertainty 25 ps, so a
register-to-register path has 884 ps in all.

Receive stream
~~~~~~~~~~~~~~

The rx pins are on the lane's west edge and face the top's input buffers
across a 4 um strip. The block gives the TCP engine 360 ps, so an rx input
reaches the lane pin 360 ps after the clock plus one port buffer and 4 um of
wire. At the slow corner a BUFx2 to BUFx4 with its load takes about 25 ps, and
the wire adds almost nothing. We round the top's share up to 40 ps, which
would give the lane 400 ps on its rx inputs. ``rx_ready`` crosses the same
strip outwards.

Validated stream
~~~~~~~~~~~~~~~~

The dma pins are on the lane's east edge. An output crosses the 8 um channel,
runs over the top column on M6 (about 80 um) and meets its output buffer at the
block's east edge, where the block gives the placement DMA 410 ps. About 90 um
of M6 has an RC delay under 10 ps, a repeater and the port buffer about 25 ps
each at the slow corner, and we keep the rest as margin for a second repeater,
so the top's share is 90 ps, which would give the lane 500 ps as the output
delay of its dma outputs and the input delay of ``dma_ready``.

Both streams run from a block port through one or two top cells into a
lane, so their paths start on the top's clock tree and end on the lane's. At
the top the budget counts from the mean arrival at the top's registers, late
on a tree of about 580 ps, while the lane's registers are early by the 5%
on-chip variation, and a port earns no common-path credit. That costs about
60 ps that neither share held: the first routed top missed by 44 to 60 ps on
``rx*_valid`` and ``dma*_ready`` while the lane met its own budgets. The lane
therefore keeps 60 ps more of its share on both streams, 460 ps on rx and
560 ps on dma, and the routed top then met with 7.5 ps to spare.

Registered ports
~~~~~~~~~~~~~~~~

The lookup and commit ports (``lk_*``, ``cm_*``) are registered on both sides,
so their cycle is split between the two levels rather than taken from a block
budget. The lane's side is short: a register at the east edge, a buffer and at
most about 20 um of wire. The top's side is the 8 um channel and up to 180 um to
the crossbar at mid height (about 150 ps with repeaters at the slow corner),
plus setup. We give the lane 300 ps and the top the rest:

.. list-table::
   :header-rows: 1

   * - direction
     - lane's share
     - delay at the lane port
     - top's share
   * - lane output to top register
     - 300 ps, clock to pin
     - output delay 584 ps
     - 584 ps for wire and setup
   * - top register to lane input
     - 300 ps, pin to register setup
     - input delay 584 ps
     - 584 ps for clock to output and wire

The sweep, event and management ports (``sw_*``, ``ev_*``, ``mg_*``,
``lane_ready``), the lane number and the registered core reset are on the
east edge too and are taken as registered in the top in the same way, with
the same 584 ps. The event port of lane 3 runs about 370 um to the event
queue at the north end, which still fits the top's 584 ps with repeaters.

Scan ports get 3.0 ns at the 10 ns period of shift mode, the block's own
figure. In functional mode ``scan_en`` is held low, and the scan ports take the
584 ps of the other east-edge ports.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

The budgets above are maximum delays, for setup. For hold, a minimum input
delay says how early an input can change after the lane's mean register
clock arrival. At 0 the lane must assume that an input may change right at
that arrival, so every input whose capturing register is clocked later than
the mean gets hold buffers, and those buffers then sit on the input's setup
path. In release 1.0 all five of the lane's worst setup paths started at an
input and carried them.

An input from one of the top's registers cannot change that early. It
changes at that register's clock arrival plus its clock to output and the
wire to the lane. We measure it in flat timing at FF: for each group, the
earliest arrival at any of its pins in the four lanes, less that lane's mean
register clock arrival. We keep 20 ps or a third of the figure, whichever is
more, as margin for later layouts of either level and for the lane's own
wire behind the pin, and round down to whole ps. The arrivals move with each
pair of layouts, because the lane's registers and the top's are clocked by
two trees, so each budget is the lower of the derivations on the two layouts
of release 1.3, and it holds for both. The summary below gives the figures
in force, and the integration notes' table (Port budgets between the top and
the lanes) gives both layouts' arrivals behind them.

The slow corner gives larger figures, so the fast corner binds. The stream inputs and ``scan_in`` come from the block's own
ports, where the block promises the chip no more than a minimum delay of 0,
so they keep 0. The top ties each lane's ``lane_id`` to a constant, so no
edge ever arrives there, and its minimum delay can be its maximum.

The outputs keep a minimum output delay of 0, which we did not derive. No
hold buffer of the lane pads an output, in release 1.0 or now, so a derived
figure would gain nothing in the lane. The top times those paths through the
lane's timing view, which holds the lane's real clock to output, and pads
its own side.

The figures hold only for the clock trees that they were measured on. A
change to the tree of either level moves them, so they must be measured
again before they are relied on. ``make flat-timing`` prints them at each
corner as ``lane input`` lines, with each lane's mean register arrival.
Flat timing is also the check that the top keeps to them, since sign-off
judges each level alone. On the released pair it passes with +7.6 ps of hold
at FF (run s35).

Summary
~~~~~~~

.. list-table::
   :header-rows: 1

   * - lane ports
     - edge
     - input delay (ps)
     - minimum input delay (ps)
     - output delay (ps)
     - from
   * - ``rx_*``
     - west
     - 460
     - 0
     - 460
     - block 360, the input buffer strip and 60 ps of tree variation
   * - ``dma_*``
     - east
     - 560
     - 0
     - 560
     - block 410, the crossing of the top column and 60 ps of tree variation
   * - ``lk_*``, ``cm_*``
     - east
     - 584
     - 27 (``lk_rsp*``), 48 (``cm_rsp*``)
     - 584
     - registered both sides, lane keeps 300
   * - ``lk_ready``, ``cm_ready``
     - east
     - 400
     - 44, 33
     -
     - registers of the crossbar, about 200 ps to the lane
   * - ``sw_*``, ``ev_*``, ``mg_*``, ``lane_ready``
     - east
     - 584
     - 73, 77, 73
     - 584
     - registered in the top
   * - ``core_rst_n``, ``lane_id``
     - east
     - 584
     - 23, 584
     -
     - registers of the top, constants
   * - ``scan_in``, ``scan_out`` (shift)
     - east
     - 3000
     - 0
     - 3000
     - block figure at 10 ns

Every minimum output delay is 0.

The ready inputs of the registered ports (``lk_ready``, ``ev_ready``) pass
through ten to twelve gates of the lane's request bookkeeping before they
reach a register, so they are among the lane's worst paths. With the direct
commits the commit queue's load enable hangs on ``lk_ready`` and the routed
lane missed by 25.7 ps there. ``lk_ready`` and ``cm_ready`` come straight
from the crossbar's input registers, so the top's part is its clock to output
and at most about 180 um of wire from mid height, about 200 ps, and their
budget at the lane is 400 ps. The top is timed through the lane's own timing
view, which holds the lane's real delay behind these pins, so the split only
steers the lane's own repair.
