h01: hand-off views of both levels
==================================

We rewrote the hand-off rules (``flow/handoff.mk``) and ran them once on
copies of the routed databases that s07 and s08 signed off (``11_finish``
of each level, with their SPEF, GDS and the lane views that the top was
built with). Nothing in the levels' own build folders was written.

What was wrong
--------------

The hand-off folder held views of an older top layout (a die of 274.86 x
441.18 um, against 278.64 x 451.98 um now), because the views were only
remade by hand. The rules now take every hand-off file from the final
database, so a new layout remakes them. Beyond that:

- The top's abstract blocked every layer from M1 to M9 over the whole die,
  the supply pins included, and listed the six implant layers as
  obstructions. Its supply pins were on M9 only.
- The timing model gave the cells' area (61,962 um2) as the block's.
- The SDC read the mode's constraints before the parasitics, so the
  reference register of the port budgets was picked on estimated wires. With
  the SPEF in, that pin sat 3.1 ps before the mean arrival of ``core_clk``
  at SS (2.5 ps for ``fab_clk``).
- The budgets of ``fab_clk`` at the top and of ``core_clk`` in the lane
  counted from a register behind a clock gate. OpenSTA stops a clock at a
  gate whose test enable is held high, so in shift mode those budgets lost
  their clock: the lane's flat shift SDC left 81 endpoints unconstrained
  that the lane's own SDC constrains, and the top's 33.
- Once the SDC was written with both corners loaded, for the reference
  pin, every port driver named the slow library
  (``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``),
  so a session at FF stopped at the first of them (library not found).
  The drivers are now written without a library, and both levels' func SDC
  read cleanly at FF as well (hold +9.3 ps at the top, +5.2 ps in the lane,
  in that session).
- The top's netlist carried 899,755 tap and filler instances (the lane's
  160,827), which have no Liberty view, so a timing tool could not link it
  as it stood.

========================= ===================================== =====================================
file                      before                                after
========================= ===================================== =====================================
``pve_top.lef``           OBS on M1 to M9 and 6 implant layers, OBS on M1 to M7 over the die, on M8
                          pins VDD and VSS on M9                and M9 between the straps (499 and
                                                                105 rectangles), VDD and VSS each 83
                                                                straps on M8 and 51 on M9
``pve_top_*.lib`` area    61,962 um2                            125,940 um2 (the die)
SDC reference pins, top   chosen before the SPEF, 3.1 ps        on an ungated branch, 0.01 ps
                          (``core_clk``) and 2.5 ps             (``core_clk``) and 1.18 ps
                          (``fab_clk``) from the mean           (``fab_clk``) from the mean
``pve_top.v``             43 MB, taps and fillers included      6.8 MB, 60,054 cells
========================= ===================================== =====================================

The signal pins of the new abstract equal those of the layout tool's own
abstract of the same database, shape for shape (1,574 pins). The lane's new
abstract has the same pins as the view that the top was built with.

Checks of the files
-------------------

The GDS check passed at both levels. The top has one top cell,
``pve_top``, with 299 cells. Its four ``pve_lane`` instances hold the lane's
layout (529,402 shapes, 245 child cells), and only the three SRAM cells are
empty. The top's GDS from before the lane merge fails the same check, as it
must::

   pve_top_own.gds: top cells pve_top, 277 cells, 3 empty (fakeram7_128x64, fakeram7_2048x39, pve_lane)
     FAULT cell pve_lane is empty
   check_gds: FAIL

Each flat SDC was read on its own in a fresh OpenSTA session against the
hand-off netlist and the slow SPEF. All four passed, with no message while
reading:

======== ====== ============== ============== ================================
level    mode   worst setup    worst hold     unconstrained endpoints
======== ====== ============== ============== ================================
pve_top  func   +10.8 ps       +31.8 ps       0
pve_top  shift  +117.8 ps      +31.8 ps       415, as under the mode's own SDC
pve_lane func   +11.9 ps       +19.7 ps       0
pve_lane shift  +6721.2 ps     +19.7 ps       4,353, as under the mode's own SDC
======== ====== ============== ============== ================================

The unconstrained endpoints of shift mode sit behind the clock gates, whose
test enable is high there, and OpenSTA leaves them untimed with any
constraints. Sign-off times them. The slack figures are this session's on
the layout's own extraction, not sign-off's. The sign-off SDC of the top,
given to the same check, fails it (it sources a file of this machine and
holds Tcl).

Model against the routed block
------------------------------

We compared six ports of the top's model with the routed block itself, at
SS and FF. Every input got an input delay of 0 and every output an output
delay of 0 against its clock at the clock port, with no input slew and a
5 fF load, so that each slack reads the port's arc directly. The block
columns are the routed database with its SPEF and the block's derates (5%,
10% on the SRAMs), in the layout tool, and the hand-off netlist with the
hand-off SPEF in OpenSTA. The model columns are the Liberty cell alone in
OpenSTA, as it stands and with a 5% cell-delay derate on it, as a chip-level
run applies to any cell.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - block (ps)
     - netlist in OpenSTA (ps)
     - model (ps)
     - model, 5% derate (ps)
   * - ``rx0_valid``
     - setup, SS
     - +1031.1
     - +1031.0
     - +1031.1
     - +1031.1
   * - ``rx0_valid``
     - hold, FF
     - -285.6
     - -285.6
     - -285.6
     - -285.6
   * - ``cmd_valid``
     - setup, SS
     - +1138.9
     - +1138.7
     - +1138.9
     - +1138.9
   * - ``cmd_valid``
     - hold, FF
     - -317.6
     - -317.6
     - -317.6
     - -317.6
   * - ``ahb_haddr[2]``
     - setup, SS
     - +1809.4
     - +1816.3
     - +1809.4
     - +1809.4
   * - ``ahb_haddr[2]``
     - hold, FF
     - -65.2
     - -65.1
     - -65.2
     - -65.2
   * - ``dma0_valid``
     - setup, SS
     - -68.6
     - -68.5
     - -24.1
     - -69.5
   * - ``dma0_valid``
     - hold, FF
     - +454.5
     - +454.5
     - +478.6
     - +454.2
   * - ``evt_valid``
     - setup, SS
     - -70.2
     - -70.2
     - -25.6
     - -71.1
   * - ``evt_valid``
     - hold, FF
     - +476.1
     - +476.0
     - +501.2
     - +475.7
   * - ``ahb_hrdata[0]``
     - setup, SS
     - +1548.8
     - +1548.8
     - +1568.9
     - +1548.6
   * - ``ahb_hrdata[0]``
     - hold, FF
     - +180.3
     - +180.3
     - +190.3
     - +180.3

The slacks are large or negative only because of the zero external delays
(a hold slack of -285.6 ps at an input means that the input must hold
285.6 ps past the clock edge at the port). Setup at FF and hold at SS
behave the same way.

The input arcs equal the block's to 0.1 ps at both corners, derate or not.
The output arcs of the model as it stands are off by 43 to 45 ps at SS for
the core outputs (24 to 27 ps at FF) and by 19 to 20 ps for the AHB output
(10 ps at FF): too early for setup and too late for hold, so optimistic
both ways. The model's setup and hold values hold the block's
derates, but its clock-to-output tables hold none: the early and late
tables differ by 4%, not by the 10% that 0.95 and 1.05 make. With the
chip's usual 5% cell-delay derate on the model, which does not touch setup
and hold values, every output lands within 1.0 ps of the block, on the
pessimistic side. The hand-off table states that use.

The netlist in OpenSTA agrees with the layout tool within 0.2 ps but for
``ahb_haddr[2]`` setup, 6.9 ps better at SS and 3.3 ps at FF. That endpoint
(``u_ahb.ahb_hrdata[28]``) sits after a deep decode, and we did not trace
which delay the two tools compute differently.

No port arc of either level passes an SRAM: a timing query found no path
from any input to an SRAM pin and none from an SRAM output to any output,
in the top and in the lane. The model's arcs therefore do not rest on the
SRAMs' typical-only views, while the block's internal paths through them
stay estimates as before.

What stays open
---------------

- The SRAM cells of the GDS are empty: the kit has no layout for these
  macros, not even an abstract one.
- The model covers functional mode only. Shift mode is timed with the
  netlist, the SPEF and the shift SDC.
- The layout tool warns that the model leaves out exceptions given with
  ``-to`` or ``-through``. The block's are the bridge crossings, inside the
  block. The reset ports' bound (``set_max_delay`` 800 ps with
  ``-ignore_clock_latency``) becomes a setup arc against the clock in the
  model, so the chip should time the reset ports by the SDC's bound.
- The abstract carries no antenna data.
- At FF the flow reads both of the kit's ``SIMPLE_RVT_FF`` files (211120 and
  250407). The later one gives the delays of 56 cells, and it lacks some
  arcs of four XOR and XNOR cells. The FF model was written so, as the
  layout was.
- The views were made from copies of the signed-off databases, not by
  ``make handoff`` in the build folder. The rules were run once, whole, on
  those copies in a folder of their own.
