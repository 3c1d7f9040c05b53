r06: both levels laid out with direct commits
=============================================

The direct commits (design review R3-2) grew the lane by about 2,350 cells
and the top by about 8,600 (about 12,900 in a first version whose banks also
compared every read-modify-write commit's read word; that comparison was
dropped, see the design review's D-2). The new RTL was laid out at both
levels, first with the flow unchanged.

Lane. The first route missed by 25.7 ps, every failing path starting at
``lk_ready`` and ending in the commit queue (``u_cmd.u_commits``), whose load
enable now spans 109 bits. ``lk_ready`` and ``cm_ready`` come straight from
the crossbar's input registers, so their budget at the lane went from 584 to
400 ps (the plan's lane port budgets). The lane then closed.

Top. The first route missed by 16.3 ps at the dma outputs, the lane event
port and the bridge, with 8,131 hold buffers and 31.3% SLVT (over the 28%
limit). The failing dma paths carried four hold buffers each, although they
met hold by about 30 ps before hold repair::

   dma0_data[56] hold before hold repair   +29.7 ps (FF)   +118.3 ps (SS)
   hold buffers on its path after          4 (hold51860, hold51861, hold55357, hold55358)
   setup at the route's end                 -29.9 ps

The router's hold repair keeps slack in hand at ends that already meet the
margin unless told to pad only the ends that miss it. With that setting (in
the tool settings) the hold buffers fell to 1,562 and the top closed. A
smaller hold margin alone (4 ps) still left 8,131 buffers and -29.9 ps, so
it was not kept.

=============== ========== =========== =========== ============ ========= =====
run             level      setup (ps)  hold (ps)   hold buffers SLVT      cells
=============== ========== =========== =========== ============ ========= =====
first           pve_lane   -25.7       +6.4        -            8.4%      52,019
ready budgets   pve_lane   +9.7        +5.2        -            5.3%      51,181
first           pve_top    -16.3       +6.0        8,131        31.3%     68,040
hold margin 4   pve_top    -29.9       +6.6        8,131        27.2%     66,167
missed only     pve_top    +8.4        +9.3        1,562        27.4%     60,033
=============== ========== =========== =========== ============ ========= =====

Figures are the layout's own timing at its last stage (SS setup, FF hold).
The lane's hold column is its worst hold slack; its hold buffers were not
counted. At RTL freeze the outline was then fixed in the settings at the
derived sizes, and both levels were built again from it with the same
results (same databases, bit for bit).

Not done: the top's global route still ends its first pass with overflow
that the incremental route clears (150 gcell edges, none left after detailed
routing), and the congestion map was not read for this run.
