r12: both levels laid out again for release 1.3
===============================================

Release 1.3 lays both levels out from their sources, with the lanes' clock
gates (run record g01), the lane's outline derived from its netlist, the
spare cells in the base flow and the top's clock tree of run record r11.
The block's die, rows, pins and pin order stay those of release 1.2. All
builds ran on 7 cores with 7 threads (4 for the first lane), from the
commits named below.

Outline
-------

The gated lane synthesises to 32,315 cells and 8,941.7 um2 of cells and
macros. At 56% over the kept height of 104.220 um that is a core of
153.252 um (whole sites), against 167.508 um at release 1.2, and a lane of
155.412 x 106.380 um. The top keeps 1.2's die (278.640 x 451.980 um) and
core, places the four lanes at x = 5.130 um as before, and the two bank
stacks, the spine and the chain table follow the lanes' east edge at the
8 um channel, which leaves 15.2 um free between the chain table's halo and
the core's east edge. All 1,574 signal pins stand where release 1.2 had
them, and the M9 supply mesh is centred where release 1.2 centred it
(x = 89.964 um), not on the narrower lanes' middle, so that the supply pins
do not move either. The spare cells' grid lost four points of the top's
column at x = 179.32 um to bank halos (24 clusters, 336 cells, against 28
at 1.2).

A first trial (g1) placed the gated lane in release 1.2's frozen outline:
60% of the core, +11.5 ps of setup and +9.3 ps of hold at its ECO stage,
and 18.53 mW at sign-off. The derived outline brings the lane to 66% after
the tree, repair and fill.

Runs
----

The lane's input budgets come from flat timing of these layouts (the
constraint file's rule, and integration notes, Port budgets between the top
and the lanes). The first pair (a, commit ``309ebb9`` with release 1.2's
budgets) gave arrivals from which new budgets were derived; the second pair
(b) was built with them. In b the lane's registers came about 30 ps
earlier against the top's, so every arrival moved up, and two derived
budgets (``ev_*``, ``mg_*``) came out lower than those that b was built
with. The committed budgets are the lower of the two derivations, and the
third pair (c, commit ``5e68d04``) built with them gave layouts identical
in timing and cells to b, with every budget cleared as the rule asks.

================================ ============ ============ ============ ============
figure (layout's own, ECO stage) lane, a      lane, c      top, a       top, c
================================ ============ ============ ============ ============
setup at SS (ps)                 +12.3        +17.2        +12.6        +13.0
hold at FF (ps)                  +8.2         +8.4         +8.2         +8.8
standard cells                   37,933       37,895       38,536       37,678
first global-route overflow      -            1,391 on     -            22,649 on
                                              1,075 edges               7,588 edges
final overflow, DRC              -            0, 0         -            0, 0
flat timing, setup / hold (ps)   +12.6 / +7.3 (a)          +13.0 / +7.6 (c)
================================ ============ ============ ============ ============

The first sign-off of the top on c stopped in its equivalence check: the
netlist held a leaf clock buffer and its net under one name
(``clkbuf_leaf_0_07044__early``), which the port register step of the tree
stage had given both, and Verilog cannot hold a cell and a wire of one name.
The buffers now take a ``_buffer`` suffix, and the top was rebuilt from its
tree stage (d, commit ``a7ad19d``); its timing, cells and flat timing
are those of c to the tenth of a ps.

The top's first global-route pass leaves more edges short than at 1.2
(20,923), at the lanes' east pins and along the column's upper layers; the
rip-up rounds clear them, and the tightest area of the final route is 118%
of what detailed routing can fill, over 0.9% of the die. Detailed routing
ends without a violation at both levels.

Cells by class
--------------

``make cell-classes-LEVEL`` on the lane of c and the top of d:

=================================== ============ ============
class                               pve_lane     pve_top
=================================== ============ ============
logic                               18,347       19,197
flip-flops                          12,810       5,072
clock gates                         151          81
clock tree                          545          267
port buffers                        677          1,507
setup and slew repair buffers       2,784        6,621
logic rebuilt by timing repair      978          2,248
hold buffers                        1,138        2,347
spare cells                         448          336
tie cells                           17           2
standard cells                      37,895       37,678
of them spares apart                37,447       37,342
=================================== ============ ============

Against release 1.2 (49,435 and 38,803 placed cells spares apart) the lane
lost 11,988 cells, most of them the FIFO entries' multiplexers that the
gates replace and the cones that the 1.2 ECO had copied. The top's hold
buffers rose from 2,067 to 2,347: the port registers now get leaf buffers
of their own, and hold repair pads the inputs that those do not clock
early enough (run record r11).

Pictures
--------

``doc/pve_top.png`` and ``doc/pve_lane.png`` (``make doc-pictures``) show
these layouts. The lanes are narrower, and the top column, with its two
bank stacks, the spine and the chain table, stands 14.3 um further west.

What was not checked
--------------------

Crosstalk. The cut rows of the top differ from release 1.2's wherever the
lanes' width changed; the top's frozen check keeps ports, pins, pin order
and the outline, not rows.
