r07: top congestion, SLVT share and what the added cells are
============================================================

The top of run s08 met timing, but its first global-route pass overflowed
and the congestion map had not been read. We read it with the new step
``make congestion-pve_top``, which runs the first pass alone on the clock
tree's database, without rip-up rounds, and counts the gcell edges short of
tracks in 20 um tiles.

Where the overflow sat
----------------------

On the s08 layout the first pass left 94 edges short (99 in the global-route
stage's own log), all in the tile column
from x = 160 to 180 um, from y = 140 to 330 um. That is where the lanes' east
edges meet the channels between lanes, around the crossbar's height. Most
were one-track edges of zero capacity just inside a lane, next to its pins,
used by nets that ran from a lane pin west into the channel between lanes.
The placement showed why: 2,732 of the top's cells stood in those channels,
1,812 of them in the middle channel between lanes 1 and 2, from x = 80 to
174 um, up to 95 um west of the column. The placer had spread the crossbar
(``u_xbar``, ``u_evq`` and ``u_cctx`` registers among them) into the only
free rows near its middle height. Every wire from those cells to the banks
and lane pins passed the channel's mouth::

   s08, first pass   Tightest area (172.1, 223.4) (174.4, 225.7) um: 123% of what detailed routing can fill
   s08, first pass   Overflow: 103 tracks on 99 gcell edges, then 7 rip-up rounds
   s08, incremental  Incremental routing of 0 nets left an overflow of 128

The channels now carry a placement blockage each, over the lane's width. A
hard blockage (run A below) moved the cells into the column and cleared the
mouths, but the kit's taps then went from those rows, and the early check
failed its tap rule (5.19% of the rows over 30 um from a tap, at most 2%).
The blockages are soft: the global placer keeps logic out, the rows keep
their taps, and repair may still put a buffer there.

SLVT share
----------

With the channels closed, setup repair at global route left 28.7% to 31.4%
of the top's cells in SLVT, over the 28% limit (s08 had 27.4%). Barring SLVT
buffers from the long-wire repair did not help (run C): setup repair then
swapped more cells. Setup repair takes SLVT first, also where an LVT cell of
another size would do, and it aims at every end within the 10 ps margin. A
trial on run C's database showed 12,503 SLVT cells with more than 60 ps of
slack. The global-route stage now moves every SLVT cell with more than
30 ps of slack back to LVT and repairs setup again with SLVT barred (14,180
cells moved in run E). The later stages may still use SLVT.

Runs
----

All runs are the top from the frozen outline, with 4 threads. Setup and
hold are the layout's own figures at the finish stage (SS and FF).

====== ================================ ========== ========== ====== ======= ========= =======
run    change                           main pass  rip-up     setup  hold    cells     SLVT
                                        overflow   rounds     (ps)   (ps)
====== ================================ ========== ========== ====== ======= ========= =======
s08    as signed off                    99         7, +128    +8.4   +9.3    60,033    27.4%
A      hard blockages in the channels   24         7          +18.9  +4.9    63,170    31.4%
C      soft blockages, no SLVT buffers  42         4          +13.6  +7.5    57,957    28.7%
D      channels open, no SLVT buffers   99         7          -34.4  -       60,142    29.1%
E      soft blockages, SLVT recovery    42         4          +18.3  +8.6    59,412    2.8%
F      channels open, SLVT recovery     99         7          +6.8   +8.9    59,993    1.6%
====== ================================ ========== ========== ====== ======= ========= =======

"+128" is the incremental route's overflow after repair in s08; no other run
had one. Run D's figures are from global route: its finish was not read
before run F replaced it in the same folder. E is kept: runs E and F differ
only in the channels, which are worth 11.5 ps of setup.

What is left of the first pass in E (``make congestion-pve_top``): 39 edges
of one track each, 24 of them zero-capacity edges in the gcell column just
inside the lanes' east edge (x = 173.3 to 173.9 um), where a lane pin's gcell
is mostly covered by the lane's obstruction, and 14 on the bank spine
(x = 203 to 234 um, y = 140 to 360 um). The rip-up rounds clear them, the
incremental route finds none, and detailed routing ends with no violation.
The pin-gcell edges are an artifact of the gcell grid against the lanes'
edge; we did not move the lanes to test that, because the outline is frozen.

Cells by class
--------------

``make cell-classes-LEVEL`` counts the routed cells of a level by the class
of the step that made them, against the synthesized netlist. Counts are of
the finish stage's database; "standard cells" leaves out taps, end caps and
fill, as the placed counts of the plan and of the run table do.

================================== ================ ============== ==============
class                              lane (s07)       top (s08)      top (E)
================================== ================ ============== ==============
logic from synthesis               26,710           23,394         22,755
flip-flops and latches             12,687           5,072          5,072
clock gates                        32               10             10
clock tree buffers                 616              215            223
port buffers                       672              1,465          1,465
setup and slew repair buffers      3,654            25,439         24,003
logic rebuilt by timing repair     1,703            2,325          4,225
hold buffers                       5,106            2,089          1,635
tie cells                          1                24             24
antenna diodes                     0                0              0
standard cells                     51,181           60,033         59,412
synthesized cells                  40,961           29,775         29,775
well taps                          783              6,819          6,819
end caps                           1,542            6,518          6,518
================================== ================ ============== ==============

The kit has no antenna diode cell and its LEF no antenna rules. The
synthesized count is larger than the sum of logic, flops and gates left
from synthesis because repair removes some of synthesis's buffers.

At the top the repair buffers dominate: 24,003 in E, 40% of the placed
cells. Repair at global route finds about 5,100 long wires and 6,600 nets
into or over macros (``RSZ-0037``, ``RSZ-9972``), because the top's nets run
the column's 450 um and cross the bank stacks. That is needed for slew on
those wires; a stronger wire model on M5/M6 for long nets is what we would
try next. The taps follow the flow's 25 um distance (the kit allows 30) on about 1,670 rows of the
column, cut by the bank stacks and the chain table into three or four
pieces, each with two end caps.

In the lane the hold buffers are 10% of the cells. Of the 3,914 chains of
hold buffers, 3,182 end at a scan input, 121 at an SRAM input and 611 at
other inputs (``make cell-classes-pve_lane``). So the SRAMs' 50 ps of hold
costs little; most buffers pad shift paths from one flop's output to its
neighbour's scan input, where clock skew between neighbours exceeds the
10 ps uncertainty plus the layout's 10 ps hold margin. Ordering each chain
by clock arrival after the tree, instead of by location before it, would
save most of them; we did not change it, since the lane is signed off.

Not done: the finish figures of run D, and a check
of whether the 24 pin-gcell edges go away with the lanes on another grid
offset.
