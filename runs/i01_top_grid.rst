i01: top power grid and feed points
===================================

The top's sign-off (s02) read a static drop of 3.35% on VSS and 3.09% on
VDD against its 2.0% share, worst in the middle of the lanes. No feed points
were given, so the nets were fed over the whole of the M9 pins, which is
kinder than any chip would be. Fed from a bump array instead, the same grid
dropped 6.13% (VDD) and 5.98% (VSS).

The drop analysis draws each lane pin's current at the middle of the pin, so
all four lanes load the top grid along one line (x = 88.07 um), and the old
M7 straps had their nearest vias 5.2 to 5.6 um to either side of it. We
split the drop at the worst node by making one part of the path ideal at a
time, with sign-off's resistances and instance powers; the split added up to
sign-off's figure exactly:

==================================== ================ ==================
part of the path                     old grid, VSS,   new grid, VDD,
                                     M9 pins (mV)     bumps (mV)
==================================== ================ ==================
M9                                   0.0              2.9
M8 to M9 vias                        0.3              0.3
M8                                   3.3              2.1
M7 to M8 vias                        0.5              0.2
M7                                   6.7              1.1
M6 to M7 vias onto the lane pins     2.0              2.8
lane pin, middle to nearest via      10.7             1.4
total                                23.5             10.8
==================================== ================ ==================

Fix: feed points under a 43.2 um checkerboard bump array with 21.6 um pads
(``scripts/power_sources.tcl`` writes them into the sign-off configuration),
M8 and M9 at 5.4 um a net in place of 21.6, M7 over the lanes at 5.4 um in
place of 10.8, and one pair of lane M7 straps and one pair of M9 straps
centred on the lanes' middle. A 2.7 um M7 pitch over the lanes dropped 0.17%
less but took a quarter of M7's routing resources, and its route missed
setup at the dma2 and dma3 outputs by 22.6 ps in the layout's own timing.

Sign-off on the chosen grid's own full route (the RTL before direct commits,
lanes at their s03 power of 41.1 mW, top 246.3 mW):

=========================== ============ ============ ==========
check                       VDD          VSS          result
=========================== ============ ============ ==========
ir, old grid, M9 pins       3.09%        3.35%        FAIL (s02)
ir, old grid, bumps         6.13%        5.98%        FAIL
ir, new grid, bumps         1.54%        1.42%        pass
=========================== ============ ============ ==========

grid, routing (0 router violations), drc and slack passed on that route
(``--only`` runs). DRC ran on 252 of the die's 1,260 windows. The markers of
rules that stock blocks break rose from 136,303 to 269,517, mostly V7.M8.AUX.2
from the denser M7 to M8 vias, within the same 16 rules. Setup on that route
was +1.4 ps (cmd_valid to u_cmdin.cmd_ready, func SS) and hold +9.6 ps at FF.
The per-layer split was computed outside sign-off on the placement of r05,
and the lane pin's share follows from how the analysis draws the lane's
current, which is a weakness of the figure: fed along the whole pin, as the
lane is in its own run, that share would move into the lane's budget.
