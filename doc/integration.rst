Integration notes
=================

These notes are for the chip team that places two ASTRAGAL-PVE blocks, one
per 400GbE port, and connects them to the receive TCP engine, the placement
DMA, the transmit and completion engines and the fabric. The ports and
registers themselves are specified in the interface specification.

Clocks and resets
-----------------

``core_clk`` must run at 1.1 GHz and ``fab_clk`` at up to 500 MHz, with no
phase relation between them. Each reset must be held low for at least 16
cycles of its own clock with that clock running. The resets may be asserted
in either order and at any time. After a core reset the block clears its
tables for about 2,060 core cycles and accepts no stream beat, post or
core-side register access until then. Firmware should poll STATUS[0] before
its first core-side access.

The scan ports take both clocks at 10 ns from their own ports, with
``scan_en`` and ``test_mode`` high. In functional mode both are tied low.

Contracts with the neighbours
-----------------------------

Receive TCP engine
  Hands over whole PDUs, framed by PLEN, each at least 24 bytes, in order per
  queue. It may stall at any beat.

Placement DMA
  Takes the validated streams. A beat with ``poison`` on the last beat of a
  PDU means that the PDU's data must be discarded. ``flags[2]`` on a
  CapsuleResp means that its command had a data digest error.

Transmit engine
  Assigns wire CIDs whose low 11 bits are unique across all queues of the
  port, and restores the host's CID on completion. Posts each command on the
  ``cmd_`` port and sends it to the controller only once the post has taken
  effect (``cmd_ready`` high again). A CID is reused only after the CQE of
  its earlier command has left on the dma stream, since that CQE leaves
  after the retire. No release message exists.

Completion engine
  Drains the event queue. ABORT events complete commands that a sweep
  ended; a DDGST event with SUCCESS in its detail completes a command that
  finished with a data digest error. A stalled event queue stalls the sweep
  and, once the lanes' own event buffers are full, the lanes' intake.

Firmware
  Enables queues through their queue contexts, reads and frees quarantined
  headers, and releases a quarantined queue after its SWEEP_DONE by clearing
  the quarantined bit in the lane's queue context and in the chain table.

Physical
--------

The block is a portrait rectangle of about 1 : 1.6. The lane input streams
enter on the west edge in lane order from north to south, the dma streams
leave on the east edge in the same order, and the command, event, AHB,
clock, reset and scan pins are on the north edge over the top column. The
block routes on M1 to M7. M8 and M9 carry its power mesh, which the chip
feeds from its bumps above the block.

The static drop of 2.0% a rail that the block's analysis meets assumes that
the chip's bumps stand over the block on a 43.2 um grid with VDD and VSS
alternating as a checkerboard, each on a 21.6 um pad on the block's M9
straps, with the array centred on the block (the plan's feed points give the
places). A coarser array or smaller pads give a larger drop, and the chip's
own drop above M9 comes on top of the block's 3% a rail.

Hand-off views
--------------

``make handoff`` builds the GDS, the LEF abstract, Liberty views for the slow
and fast corners, the routed netlist, the SPEF and the SDC of each mode from
the committed sources. The views are not committed.
