r02: first placement of the lane
================================

Floorplan, scan swap and stitch, taps, power grid, global placement and
repair of ``pve_lane`` at commit ffaea31, core 153.4 x 95.6 um.

Before repair the worst path was 22 cells long and missed by 341 ps::

   u_cmd.b_record[24] -> u_cmd.entry_count[5][1]   slack -341.4 ps
   (type and slot compares, in-flight entry search, verdict, lookup
   consume and a 3-bit count update, all in one cycle)

Repair closed it with 14,581 threshold swaps and 1,293 buffers. The same
cone ends on the entry counts, the stage-b record and the held lookups, so it
is the lane's main risk once the clock tree goes in. Registering the verdict
ahead of the entry-table update would take it out in the RTL.

============================ ============== ==============
figure                       before repair  after repair
============================ ============== ==============
WNS (ps)                     -341.4         0 (+7.5 worst)
TNS (ns)                     -359.7         0
cells                        33,977         35,036
SLVT share                   7.3%           5.2%
congestion (global route)    -              18.7%, no overflow
============================ ============== ==============

After repair the worst paths are the ready inputs of the registered ports
(``ev_ready`` +7.5 ps, ``lk_ready`` -1.1 ps in an earlier run), which pass 10
to 12 gates inside the lane against the 300 ps that the budget split leaves
it.

The floorplan check failed twice on its first run, both real faults: two
halos overlapped by 0.02 um after snapping to the grid, and the chain trace
stopped at the port buffers. Both are fixed. Each gate of the flow (a
constraint that matches nothing, an unconstrained endpoint, overlapping
macros, an unconnected supply pin) was seen to stop the flow once on a bad
input.

Not run: clock tree, hold at FF, routing.
