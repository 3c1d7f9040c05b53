Lane port budgets
=================

The lane is timed alone, so each of its ports needs an input or output delay
that stands for the top's part of the path. We derive every lane budget from
the block budget at the same interface and from where the lane sits in the
floorplan. All budgets count from the mean clock arrival at the registers, at
both levels, so the top must balance its tree to the lanes' registers for the
figures to add up. The period is 909 ps and the setup uncertainty 25 ps, so a
register-to-register path has 884 ps in all.

Receive stream
--------------

The rx pins are on the lane's west edge and face the top's input buffers
across a 4 um strip. The block gives the TCP engine 360 ps, so an rx input
reaches the lane pin 360 ps after the clock plus one port buffer and 4 um of
wire. At the slow corner a BUFx2 to BUFx4 with its load takes about 25 ps, and
the wire adds almost nothing. We round the top's share up to 40 ps, so the lane
takes 400 ps on its rx inputs. ``rx_ready`` crosses the same strip outwards and
gets 400 ps as an output delay.

Validated stream
----------------

The dma pins are on the lane's east edge. An output crosses the 8 um channel,
runs over the top column on M6 (about 80 um) and meets its output buffer at the
block's east edge, where the block gives the placement DMA 410 ps. About 90 um
of M6 has an RC delay under 10 ps, a repeater and the port buffer about 25 ps
each at the slow corner, and we keep the rest as margin for a second repeater,
so the top's share is 90 ps. The lane takes 500 ps as the output delay of its
dma outputs and the input delay of ``dma_ready``.

Registered ports
----------------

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

Summary
-------

.. list-table::
   :header-rows: 1

   * - lane ports
     - edge
     - input delay (ps)
     - output delay (ps)
     - from
   * - ``rx_*``
     - west
     - 400
     - 400
     - block 360 plus the input buffer strip
   * - ``dma_*``
     - east
     - 500
     - 500
     - block 410 plus the crossing of the top column
   * - ``lk_*``, ``cm_*``
     - east
     - 584
     - 584
     - registered both sides, lane keeps 300
   * - ``sw_*``, ``ev_*``, ``mg_*``, ``lane_ready``
     - east
     - 584
     - 584
     - registered in the top
   * - ``core_rst_n``, ``lane_id``
     - east
     - 584
     -
     - registers of the top
   * - ``scan_in``, ``scan_out`` (shift)
     - east
     - 3000
     - 3000
     - block figure at 10 ns

The first placements of the lane show where the split pinches. The ready
inputs of the registered ports (``lk_ready``, ``ev_ready``) pass through ten to
twelve gates of the lane's request bookkeeping before they reach a register,
so with 300 ps on the lane's side they end the worst paths after repair (7.5 ps
of slack on ``ev_ready``, and -1.1 ps on ``lk_ready`` in an earlier run). Either
the lane registers them or the top gives more than 300 ps on these inputs. These
budgets are estimates until the top's placement confirms its shares.
