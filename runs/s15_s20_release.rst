s15 to s20: release 1.1
=======================

The layouts of release 1.1 come from commit 095a513 (lane) and f7a7126
(top; its lane is the same, bit for bit). Each level was signed off in a
whole run with ``--record``, whose figures went into ``runs/signoff.csv``,
and then with ``--release``. ``make signoff`` then ran from a clean checkout
of the release commit.

======= ========= ============================================ ==================================
run     level     command                                      result
======= ========= ============================================ ==================================
s15     pve_lane  ``signoff run --record`` at 095a513          SIGNOFF PASS, 28 checks
s16     pve_lane  ``signoff run --release`` at 60bee7e         SIGNOFF PASS, 29 checks
s17     pve_top   ``signoff run --record`` at 095a513          FAIL: electrical, clocks
s18     pve_top   ``signoff run --record`` at f7a7126          SIGNOFF PASS, 29 checks
s19     pve_top   ``signoff run --release`` at dbaa7a2         SIGNOFF PASS, 30 checks
s20     both      ``make signoff``, clean checkout of dbaa7a2    SIGNOFF PASS at both, own checks pass
======= ========= ============================================ ==================================

s17
---

The top's first whole run failed two checks::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 35 pins over; worst u_cctx.g_bank[14].u_bank.u_command_gate.u_icg/SE 0.3972 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.9 ps (at most 60), u_cmdin.cmd_ready$_DFF_P_/CLK; 1 of 5072 pins over

``test_mode`` drives the test enable of every clock gate, 98 of them at the
top since the clock gates of p02 (10 at release 1.0). The SDC holds it at 0
by case analysis, and a port under case analysis gets neither a port buffer
nor repair, so the net kept all its loads. The placement stage now frees it
for its port buffer and electrical repair (``buffered_case_ports``). The
clock slew was at a register that the clock tree stage had moved one buffer
up the tree (r10). Such a move now goes back where the moved pin's slew at
SS would pass the tree's 60 ps; 47 of 159 went back, 112 stayed. The layout
then read +14.8 ps of setup and +10.1 ps of hold, and the flow's own slew
report found no pin over its limit with ``test_mode`` and ``scan_en`` free.

The lane was not touched: its stages after the clock tree found their
inputs unchanged and were not run again, so s15 and s16 stand for it.

Lane (s15, s16)
---------------

The five worst setup paths at SS and hold paths at FF of s15:

======== ==================================== ========================================= ========
slack    from                                 to                                        hold
(ps)                                                                                    buffers
======== ==================================== ========================================= ========
+17.0    ``core_rst_n``                       ``u_cmd.u_pads.count[3]``                 0
+18.4    ``ev_ready``                         ``u_cmd.u_events.out_data[15]``           0
+20.4    ``core_rst_n``                       ``u_ctl.mg_rsp_data[23]``                 0
+21.5    ``core_rst_n``                       ``u_cmd.word_write[2]``                   0
+21.7    ``core_rst_n``                       ``u_cmd.entry_count[13][2]``              0
+7.0     ``u_qctx.bank_addr[0][0]``           bank 0 ``addr_in``                        hold
+8.9     ``u_qbuf.entry_header0[112]``        quarantine SRAM ``wd_in``                 hold
+9.2     ``u_qctx.bank_ce[0]``                bank 0 ``ce_in``                          hold
+9.7     ``u_dly.gen_entry[15].value[67]``    ``u_dly.gen_entry[19].value[32]``         hold
+9.9     ``u_qctx.bank_we[3]``                bank 3 ``we_in``                          hold
======== ==================================== ========================================= ========

The worst setup paths still start at inputs, but none carries a hold buffer
now (all five did at 1.0). The reset input fans out to the registers of
every unit within its 584 ps budget. Clock latency 221 ps at SS (1.0: 333),
skew 26.8 ps, port skew 13.4 ps, clock slew 41.6 ps, static drop 0.63%,
power 42.3 mW (its RTL is that of 1.0).

Lane input budgets
------------------

The minimum input delays of ``lk_ready`` and ``sw_ready`` were set to 40 ps
from flat timing of a trial layout whose lanes carried the clock gates of
p02 (``lk_ready`` 64.4 ps, ``sw_ready`` 60.2 ps after the lane's mean). The
lanes went back to the RTL of 1.0 after that. Flat timing of the release
layouts (commit f7a7126) reads the earliest arrivals lower, because the
top's tree clocks the crossbar earlier: ``lk_ready`` 39.4 ps, 0.6 ps before
its budget, and ``lk_rsp*`` 31.0 ps against 30; the other groups keep 4.8 ps
or more. Flat timing of the pair passes with +14.8 ps of setup at SS and
+9.6 ps of hold at FF. The budgets were not lowered for the release, since
lowering them changes the lane's constraints and its signed-off layout; the
next layout of either level re-derives them.

Top (s18, s19)
--------------

The five worst setup paths at SS and hold paths at FF of s18:

======== ==================================== ========================================= ========
slack    from                                 to                                        hold
(ps)                                                                                    buffers
======== ==================================== ========================================= ========
+12.6    bank 8 ``rd_out``                    bank 8 ``wd_in`` (write phase)            3
+18.1    bank 8 ``rd_out``                    bank 8 ``wd_in``                          2
+18.9    bank 5 ``rd_out``                    bank 5 ``wd_in``                          2
+19.4    bank 8 ``rd_out``                    bank 8 ``wd_in``                          2
+22.2    bank 8 ``rd_out``                    bank 8 ``wd_in``                          2
+9.8     ``u_ahb.held_data[23]``              ``u_ahb.held_data[12]`` (scan shift)      hold
+10.0    ``u_ahb.held_data[6]``               ``u_ahb.held_data[14]``                   hold
+10.1    ``u_ahb.held_data[2]``               ``u_ahb.held_data[13]``                   hold
+10.4    ``u_ahb.held_data[24]``              ``u_ahb.held_data[16]``                   hold
+10.5    ``u_ahb.held_data[4]``               ``u_ahb.held_data[17]``                   hold
======== ==================================== ========================================= ========

The closest setup paths are now the banks' read-modify-write, from the
macro's read data through the offset adder to its own write data, which
carries the hold buffers that the macro's 50 ps input hold asks for. No
port input is among them. The closest hold ends are shift paths between the
AHB slave's held write data, behind its clock gate, on the fabric clock's
chain. Clock latency 423 ps at SS (1.0: 617), skew 44.8 ps (1.0: 38.2),
port skew 28.6 ps against the limit of 45.45 ps that the command applies to
``core_clk`` in the functional mode, 5% of the period (1.0: 13.8), clock slew
44.2 ps, static drop 1.52%. An earlier version of this record gave the limit
as 30 ps, which is the command's floor for ASAP7 and not the limit it
applied; the report's item ``port_skew/func/SS/core_clk`` reads "at most
0.04545".

Power by group (``make power-breakdown-pve_top`` on s18), against p01:

============================== ============ ============
group                          1.0 (mW)     1.1 (mW)
============================== ============ ============
SRAM macros, own instances     52.56        3.97
SRAM allowance of the limits   19.00        19.00
registers                      6.25         2.05
clock network                  3.71         1.99
repair, hold and port buffers  2.99         2.00
logic                          0.21         0.21
four lanes, own runs           169.24       169.26
block                          254.0        198.5
============================== ============ ============


s20
---

``make signoff`` from a clean checkout of dbaa7a2 with an empty build folder,
pinned to CPUs 0 to 6 with seven threads, took 76 minutes. It rebuilt both
levels to GDS, ECO stage and hand-off included; both ECO databases and DEFs
were identical bit for bit to those that s15 to s19 signed off. The lane
gave SIGNOFF PASS with 29 checks and the top with 30, and the own checks
passed: scan shift through all chains of both levels, the four-state reset
check (12 and 20 control outputs), the targets, the withdrawn macro (1,027
files) and flat timing (+14.8 ps setup at SS, +9.6 ps hold at FF). No
tracked file changed.

Not run: a crosstalk or noise analysis (the noise cures are off, r09); DRC
and LVS of the hand-off GDS with the SRAMs' layouts, which the kit does not
have; simulation of the hand-off netlist; the protocol model check, whose
models did not change.
