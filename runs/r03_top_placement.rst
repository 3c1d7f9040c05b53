r03: first placement of the top
===============================

``pve_top`` at commit ffaea31, core 262.3 x 415.3 um (1 : 1.58), with the
four lanes as the abstract and slow timing view of the placed lane (r02), so
every figure here is an estimate.

The first run with the scan ports at 584 ps in functional mode missed by
243 ps on ``scan_out[15]`` and ``u_lane3/scan_in[1]``, 400 um from the north
edge. Since ``scan_en`` is held low in that mode, the scan ports' functional
budget is now 100 ps, and shift mode keeps the block's 3.0 ns.

Before repair the worst path missed by 589 ps: ``u_cctx.clearing``, one flop,
fans out to all 16 banks over the 415 um column, and slew repair made it a
chain of 17 buffers (940 ps) ahead of the bank write multiplexers. 263 of
the first 400 failing endpoints were bank write-data pins. A copy of the flag
per bank in the RTL would remove the chain.

============================ ============== =================
figure                       before repair  after repair
============================ ============== =================
WNS (ps)                     -589.2         0 (+40.6 worst)
cells                        -              36,166
SLVT share                   10.2%          15.2%
congestion (global route)    -              11.8%, no overflow
============================ ============== =================

After repair the worst path is the bank's read-modify-write: SRAM read
(240 ps with the 10% derate), the 24-bit offset add as a ripple of full
adders, and the write data of the same bank. Repair added 12,705 buffers on
3,411 nets, most of them on wires along the column.

Not run: clock tree, hold at FF, routing, IR drop.
