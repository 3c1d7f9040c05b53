r05: the top to GDS
===================

``pve_top`` from synthesis to GDS at the same commits as r04, with the four
lanes placed from the routed lane's LEF and per-corner Liberty views. The top
is timed by those views here, not flat.

============== ======= ==== ========= ====== ===== =====================================
stage          WNS ps  TNS  hold FF   cells  SLVT  note
============== ======= ==== ========= ====== ===== =====================================
synthesis                             21,181       17 macros, lanes as blocks
placement      +58.7   0    -         38,499 13.3% ideal clocks
clock tree     +2.9    0    +7.4      39,543 12.6% core_clk 253 to 583 ps
global route   +12.5   0    +10.0     45,057 22.4% overflow 0, 1.4% of the die over 100%
detailed route +7.5    0    +9.4      45,057 22.4% router violations 0
finish         +7.5    0    +9.4                   every row filled
ECO            +7.5    0    +9.4      45,103       46 hold buffers, route clean
============== ======= ==== ========= ====== ===== =====================================

What failed on the way, and the fix:

- The SRAM clock pins hung on the nearest register leaf; bank 0's was 77 um
  away, with 247 ps of slew. Hold repair then put 3,630 buffers in, five of
  them on bank 0's read-modify-write path, which missed setup by 76 ps. Each
  SRAM now gets a copy of the leaf buffer nearest its registers, beside its
  clock pin: hold buffers at the tree fell to 1,061 and the SRAM paths met.
- With the tool's own choice the 415 um trunk took BUFx4 and BUFx5 stages of
  76 to 82 ps each. With BUFx12f, BUFx16f and BUFx24 alone, global route went
  from -102 to -81 ps on the same netlist.
- Detailed routing left 2,316 shorts and spacing markers at the crossbar
  (x 160 to 220 um, y 160 to 280 um), where 3.1% of the die was over 100% at
  global route. Placement density 0.5 with routability-driven placement
  brought that to 1.4 to 1.8% and the route closed clean.
- The rx and dma streams missed by 44 to 60 ps after routing while the lane
  met its own budgets: they start on the top's tree, late, and end on the
  lane's, early, and a port gets no common-path credit. The lane now keeps
  60 ps more of their budget (plan, lane port budgets).

============== =========================== =========================
top, finish    lane budgets 400 and 500 ps lane budgets 460 and 560
============== =========================== =========================
WNS at SS      -59.7 ps                    +7.5 ps
TNS at SS      -283 ps                     0
hold at FF     +8.8 ps                     +9.4 ps
============== =========================== =========================

Not run here: flat timing across the hierarchy and IR drop; those come from
the sign-off run and the project's scripts.
