s10 to s14: release sign-off
============================

The lane's layout is the one that s07 signed off (the lane was not laid out
again). The top's is run E of r07, with the channels between lanes under
soft blockages and SLVT recovery at global route. The bench has the tests
for the mutant survivors, and the limits carry the outline goals.

s10, lane, ``signoff run --release`` on commit ``bded6ed`` (the lane's files
and bench are the same at ``4787733``): SIGNOFF PASS, 29 checks passed, ``goals`` included (die 18,049 um2 against 18,050), mutants
29 of 30 and 16 of 20, coverage 99.7% of lines and 99.1% of branches. Its
recorded figures equal those of s07.

s11, top, ``signoff run --release`` on commit ``61b8d40``: SIGNOFF FAIL, 29
checks passed, ``record`` failed::

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pve_top: run once with --record, and commit it

We had taken the top's rows out of ``runs/signoff.csv`` because its figures
moved with the new layout, expecting the run to write them as s08 did. A
release run compares with the record and does not write it, and
``--record`` may not be given with ``--release``. Every other check passed.

s12, top, the whole run with ``--record`` on the same commit: SIGNOFF PASS,
29 checks passed, ``record`` not applicable ("17 figures were written to
runs/signoff.csv, not compared"). The rows were committed as ``4787733``,
the release commit.

s13, top, ``signoff run --release`` on commit ``4787733``: SIGNOFF PASS,
30 checks passed, ``levels`` (the lane's PASS of s10) and ``record`` (19
figures within 2% of the record) included. Its figures equal those of s11
and s12, which ran on the same layout::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

s14, ``make signoff`` from a clean checkout of ``4787733``, with an empty
build folder, pinned to 7 cores with the thread count of the flow at its
default of 8 while s13 ran beside it: exit 0 in 75 min 39 s. Both levels
were rebuilt from synthesis to GDS, ECO stage and hand-off included; the
finish databases of both levels are identical, byte for byte, to those
that s10 and s13 signed off, and the ECO stage changed no cell. The command
gave SIGNOFF PASS on the lane (29 checks) and on the top (30 checks,
``record`` included), and the own checks passed: scan shift through all 20
chains, the four-state reset check of both levels, the targets of both
levels, the withdrawn macro (1,015 files) and flat timing (+15.5 ps setup
at SS, +5.2 ps hold at FF). No tracked file changed (``git status`` clean,
the power feed points written again equal to the committed ones)::

   SIGNOFF PASS pve_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS
   exit 0

Not run at release: scan capture as a timing mode, pattern generation, DRC
and LVS of the hand-off GDS with SRAM layouts (the kit has none) and
simulation of the hand-off netlist.

============================ ============ ============ ============
figure                       lane (s10)   top (s08)    top (s13)
============================ ============ ============ ============
setup, func, SS              +12.5 ps     +16.0 ps     +24.2 ps
hold, func, FF               +5.6 ps      +8.4 ps      +4.8 ps
static IR drop, VDD          0.48%        1.52%        1.52%
power (TT, workload)         42.3 mW      253.9 mW     254.0 mW
placed cells                 51,181       60,033       59,412
SLVT share (own check)       5.3%         27.4%        2.8%
core_clk skew at the top, SS -            21.0 ps      38.2 ps
flat timing, setup / hold    -            +10.8 / +5.2 +15.5 / +5.2
============================ ============ ============ ============

The top's hold slack fell from +8.4 to +4.8 ps. Its closest ends moved from
``core_clk`` to the AHB write data (below), and the top's register tree has
38.2 ps of skew at SS, against 21.0 before, because the crossbar's
registers now spread over the column instead of into the channels.

Worst paths
-----------

Each level's five worst setup paths at SS and hold paths at FF in the
functional mode, from the sign-off's own timing reports (s10 for the lane,
s11 for the top, whose layout, configuration and timing equal those of
s13). The stage costs are the largest delays on the data path.

Lane, setup at SS:

=========== ============================== ====================================== =================================
slack       start                          end                                    stages that cost most
=========== ============================== ====================================== =================================
+12.5 ps    ``core_rst_n`` (lane port)     ``u_cmd.events_sent[2]``               hold buffer 33.8, buffer 27.7,
                                                                                  AND3 26.8 ps
+12.9 ps    ``mg_valid``                   ``u_ctl.request_addr[8]``              two hold buffers 41.2 and 40.6,
                                                                                  AO32 38.7 ps
+13.6 ps    ``mg_valid``                   ``u_ctl.request_addr[12]``             the same pattern
+14.0 ps    ``mg_valid``                   ``u_ctl.request_addr[10]``             the same pattern
+14.0 ps    ``ev_ready``                   ``u_cmd.u_events`` entry 2, bit 16     AO32 34.1, hold buffer 33.8,
                                                                                  OR2 30.6 ps
=========== ============================== ====================================== =================================

Every one starts at a lane input with the plan's 584 ps budget, and carries
hold buffers that pad the same input, because its minimum input delay is 0
against registers whose clock arrives after the budget's reference. The
next step would be a minimum input delay equal to the top's own shortest
clock-to-output and wire into the lane, which the flat timing measures, so
that most of these hold buffers come off the paths.

Lane, hold at FF:

=========== =================================== ================================ ================================
slack       start                               end                              what limits it
=========== =================================== ================================ ================================
+5.6 ps     ``u_qbuf.sram_addr[1]``             quarantine SRAM ``addr_in[1]``   the SRAM's 50 ps hold (typical
                                                                                 view, estimate)
+8.1 ps     ``u_qctx.bank_we[0]``               context bank 0 ``we_in``         the same
+8.9 ps     commit queue entry 2, bit 108       ``u_cmd.entry_change_count``     scan shift, flop to neighbour
                                                                                 scan input
+9.0 ps     ``u_dly`` entry 23, bit 5           ``u_dly`` entry 22, bit 5        scan shift
+9.0 ps     ``u_rx.beat_qid[4]``                ``u_hdr.header_qid[0]``          scan shift
=========== =================================== ================================ ================================

The layout pads hold to a 10 ps margin over the 10 ps uncertainty on its own
extraction, and its worst hold end read +5.2 ps there. A larger hold margin
at the SRAM pins alone would be the next step if a later view of the SRAMs
asks for more hold.

Top, setup at SS (``core_clk``):

=========== ============================== ====================================== =================================
slack       start                          end                                    stages that cost most
=========== ============================== ====================================== =================================
+24.2 ps    ``cmd_queue[8]``               ``u_cmdin.post_queue[8]``              six hold buffers, 30 to 41 ps
                                                                                  each, 211 ps together
+24.7 ps    ``rx2_valid``                  lane 2 ``rx_valid``                    AND2 21.8, port buffer 19.1 ps
+25.1 ps    ``rx1_valid``                  lane 1 ``rx_valid``                    AND2 18.0, port buffer 17.3 ps
+25.2 ps    ``rx0_valid``                  lane 0 ``rx_valid``                    AND2 18.9, port buffer 16.5 ps
+28.5 ps    ``rx3_valid``                  lane 3 ``rx_valid``                    AND2 19.1, port buffer 18.8 ps
=========== ============================== ====================================== =================================

The command port's inputs are padded for hold, like the lane's: its
capturing registers sit late on the top's 617 ps tree. The receive streams
pass the top in two cells and end on the lane's own input budget (460 ps at
the lane's pin, from its timing view), so the top keeps about 25 ps of its
share. The ``path delay`` group (``core_rst_n`` into its synchroniser,
bounded by ``set_max_delay``) has +95.3 ps and ``fab_clk`` +351.5 ps (AHB
address decode into the slave's state).

Top, hold at FF:

=========== =================================== ================================ ================================
slack       start                               end                              what limits it
=========== =================================== ================================ ================================
+4.8 ps     ``ahb_hwdata[28]``                  ``u_ahb.held_data[28]``          fab_clk input with a minimum
                                                                                 delay of 0, two repair buffers
+7.1 ps     ``ahb_hwdata[31]``                  ``u_ahb.held_data[31]``          the same
+7.3 ps     ``ahb_hwdata[18]``                  ``u_ahb.held_data[18]``          the same
+7.5 ps     crossbar commit port 2, bit 99      the same register, bit 60        scan shift, one hold buffer
+8.2 ps     bank 11 ``write_phase``             bank 11 SRAM ``we_in``           the SRAM's 50 ps hold
=========== =================================== ================================ ================================

The AHB inputs are held to hold against ``fab_clk``'s mean arrival with a
minimum delay of 0, and the layout's hold repair, on its own extraction,
left them with less than its margin at sign-off. Raising the hold margin of
the ``fab_clk`` inputs alone, or a minimum input delay that the fabric
guarantees, would be the next step.
