Memory plan
===========

The engine keeps four tables in SRAM. The new memory release withdraws the
256x64 single-port macro (``fakeram_256x64``), which the first plan used for
both 64-bit tables, so those two are rebanked on the 128x64 macro. The other
two tables keep their shapes. This page gives each table's old and new
banking and the read path of each, edge by edge.

Tables
------

================================ ======== ======================= ==================================== =====
table                            level    old banking             new banking                          count
================================ ======== ======================= ==================================== =====
queue contexts, 512 x 64         lane     2 x fakeram_256x64      4 x fakeram7_128x64, bank = qid[1:0] 16
quarantine buffer, 64 x 256      lane     1 x fakeram7_64x256     unchanged                            4
command contexts, 2048 x 64      top      8 x fakeram_256x64      16 x fakeram7_128x64,                16
                                                                  bank = slot[3:0], word = slot[10:4]
chain heads and tails, 2048 x 39 top      1 x fakeram7_2048x39    unchanged                            1
================================ ======== ======================= ==================================== =====

That is 5 macros in each lane and 17 at the top, 37 in all. Each stands
behind a wrapper (``sram_128x64``, ``sram_64x256``, ``sram_2048x39``) whose
read data is valid in the cycle after the access. The kit ships no
simulation model for the 128x64 and 64x256 shapes, and its 2048x39 model ORs
a write into the old word, so we keep our own models of all three, in which a
write replaces the word and the read returns the word before the write.

The macros have a typical Liberty view only. We time them with a 10% derate,
so their 218 ps read becomes 240 ps at sign-off.

Each read path below carries the worst setup slack of each of its steps at
SS (0.63 V, 100 C, 5% on-chip variation and 25 ps of uncertainty), measured
on the routed layouts of release 1.1 (the ECO stage's databases of commit
f7a7126, which the release runs signed off; run record s15_s20).
``make read-paths-pve_lane`` and ``make read-paths-pve_top`` time every step
on the level's routed database, with the parasitics that the layout flow
extracts for the slow corner, and write the worst path of each step, with its
start and end, into the level's ``read_paths.rpt``. At the top the lanes are
timed through their timing view. Sign-off extracts its own parasitics and
reads the same steps a few picoseconds apart (on the layouts of r06 it read
+16.5 ps for the bank's write phase where this script read +12.6 ps). All these figures rest on the
SRAMs' typical view and are estimates.

Sizes of the macros, from their abstracts:

=================== ================ ===========================================
macro               size (um)        pins
=================== ================ ===========================================
fakeram7_128x64     16.72 x 21.60    all on the left edge, M4
fakeram7_64x256     33.25 x 46.80    all on the left edge, M4
fakeram7_2048x39    20.33 x 166.60   all on the left edge, M4
=================== ================ ===========================================

Why these shapes
~~~~~~~~~~~~~~~~

The 128x64 shape keeps a context word in one macro word, so a change stays one
read-modify-write. The 256x32 and 256x34 shapes would split a word across two
macros that must both be written, and the 256x256 shape would turn each
64-bit change into a 256-bit read-modify-write and give too few banks for
four lanes' lookups and commits. Banking the command contexts on the slot's
low bits keeps consecutive slots in different banks, so a burst of commands
spreads over all 16.

Queue contexts (lane)
---------------------

A PDU's queue context is read once, in the cycle after its first beat is
accepted. The lane registers ``rx_qid`` with the beat and drives the bank
select and word address from that register.

==== ============================================================================
edge lane queue context read
==== ============================================================================
0    first beat in the input register; qid decoded to bank qid[1:0], word qid[8:2]
1    SRAM bank captures the address (ce high, we low)
2    read data (240 ps) through the 4-way bank select into the context register
==== ============================================================================

======================================= ========= ==================================================
step                                    slack     worst path
======================================= ========= ==================================================
edge 0 to 1, bank register to SRAM      +543.7 ps ``u_qctx.bank_addr[0][5]`` to ``addr_in[5]`` of
                                                  bank 0
edge 1 to 2, SRAM to context register   +410.9 ps bank 0 ``rd_out[9]`` to ``u_qctx.pdu_word[9]``
read of a quarantine or firmware access +360.7 ps bank 0 ``rd_out[40]`` to ``u_qctx.op_word[40]``
======================================= ========= ==================================================

A quarantine is a read-modify-write of the same word: read at one edge, the
quarantined bit set and the word written at the next. Firmware accesses use
the cycles that no PDU needs, and never stall the PDU stream.

Quarantine buffer (lane)
------------------------

Written once per failed PDU (32 bytes in one write) and read by firmware one
32-bit word at a time. Its read path is not timing critical: the data is
captured into the buffer's read register one cycle after the access, and the
management port takes it from there.

======================================= ========= ==================================================
step                                    slack     worst path
======================================= ========= ==================================================
address register to SRAM                +492.2 ps ``u_qbuf.sram_addr[1]`` to ``addr_in[1]``
SRAM to read register                   +406.8 ps ``rd_out[122]`` to ``u_qbuf.read_data[26]``
======================================= ========= ==================================================

Command contexts (top)
----------------------

Every lane looks up the context of each PDU that names a command, and must
have it within five core cycles of the request leaving it, because the
placement engine's credit loop is sized for that.

==== ============================================ =========================================
edge place                                        register
==== ============================================ =========================================
0    lane, east edge                              request leaves the lane's output register
1    top, crossbar at the column's middle height  request captured after the channel
2    top, beside the bank                         arbitration done, bank command register
3    macro                                        address captured by the SRAM
4    top, crossbar                                read data through the 16-way bank select
5    lane, east edge                              context in the lane's response register
==== ============================================ =========================================

Edge 3 to edge 4 is the tightest cycle of a lookup: 240 ps of SRAM, up to
about 180 um of wire to the crossbar and the 16-way select, about 555 ps of
the 909 in the plan. A change (claim, link edit, abort, firmware write, or a
commit that can't be written directly) reads at edge 3, modifies the word in
the same cycle and writes it at edge 4. That path runs from the SRAM's output
through the bank controller's modify logic back to its own input, about
615 ps. A lane commit whose change count is current is written at edge 3 from
the command register without a read, because the lane sent the word it
expects and the new offset and state are computed in the crossbar from the
commit's input register. The bank is therefore busy for one cycle on a lookup or a direct commit and for
two on any other change, and a request that follows a change reads the
written word. A commit's answer (applied or not) returns on the lookup's
schedule.

As routed, the write phase of a change and the read at edge 3 to 4 are the
closest steps, followed by the arbitration at edge 1 to 2. The write phase's
worst path runs through the offset adder into the SRAM's write data. Edges 0 and 5 lie in the lanes, so the top's figures for them include
the lane's own delay behind its pins, and the lane's own figures for its ends
are taken against its port budgets of 584 ps.

.. list-table::
   :header-rows: 1

   * - step
     - slack
     - worst path
   * - edge 0 to 1, lane to crossbar input register
     - +353.4 ps
     - ``u_lane0/lk_slot[7]`` to ``u_xbar.g_port[0].u_lookup.out_data[7]``
   * - edge 1 to 2, arbitration into the bank command register
     - +80.2 ps
     - ``u_xbar.g_port[0].u_lookup.out_data[1]`` to ``u_cctx.g_bank[11].u_bank.direct_offset[5]``
   * - edge 2 to 3, command register to SRAM
     - +324.6 ps
     - ``u_cctx.g_bank[3].u_bank.write_phase`` to ``we_in`` of bank 3
   * - edge 3 to 4, SRAM through the select into the response register
     - +48.9 ps
     - bank 7 ``rd_out[19]`` to ``u_xbar.lk_rsp_ctx[19]``
   * - edge 4 to 5, response register to lane
     - +214.4 ps
     - ``u_xbar.lk_rsp_ctx[48]`` to ``u_lane0/lk_rsp_ctx[48]``
   * - write phase, SRAM to its own write data
     - +14.8 ps
     - bank 5 ``rd_out[18]`` to ``wd_in[40]``
   * - lane, request register to its pin
     - +83.4 ps
     - ``u_cmd.lk_slot[7]`` to ``lk_slot[7]``
   * - lane, pin to response register
     - +153.3 ps
     - ``lk_rsp_ctx[62]`` to ``u_cmd.response_word[62]``

The direct commit is what lets one lane keep one headers-only CapsuleResp
every two cycles when all of them name slots of one bank: a lookup and a
direct RETIRE take the bank's two cycles. With a read-modify-write RETIRE the
same stream needed three bank cycles per PDU and ran at 2.375 cycles per PDU
over the bench's window (3.0 sustained).

Uncontended means that no other request takes the bank in the cycles that
this one needs. Under contention each bank serves its requesters in round
robin, and a requester's requests complete in order, so a lane's lookups
return in the order they left.

Chain table (top)
-----------------

The chain unit alone uses the 2048 x 39 table, one job at a time. A read is
captured by the SRAM at one edge and the word is registered in the chain unit
at the next; a write follows one edge later. The strip stands on the top
column's east side, next to the chain unit, and no lane reaches it.

======================================= ========= ==================================================
step                                    slack     worst path
======================================= ========= ==================================================
chain unit to SRAM                      +268.7 ps ``u_chain.state[4]`` to ``addr_in[4]``
SRAM to chain unit                      +486.8 ps ``rd_out[19]`` to ``u_chain.table_word[19]``
======================================= ========= ==================================================

SRAM clocks
-----------

At the top, each macro is clocked through a clock gate of its own
(``cell_clock_gate``): ``u_sram_gate`` in each bank controller and
``u_table_gate`` in the chain unit, beside the wrapper, enabled by the
macro's chip enable and held open by ``test_mode``. The macro therefore sees
a clock edge only in a cycle with an access. The macros' view charges
1.345 pJ of internal power to every rising and every falling clock edge,
whether ``ce_in`` is high or not, which is 2.96 mW a macro at 1.1 GHz,
whatever the traffic. The top's 17 macros came to about 52.6 mW of the
block's 254.0 mW on the bench workload (sign-off power of s13), while the
workload accesses them in a few percent of the cycles:

================================ ================================== =========================
macros                           chip enable                        cycles with an access
================================ ================================== =========================
command contexts, 16             ``clearing | command_held``, two    2.3% to 3.1%
                                 registers
chain table                      ``table_enable``, a decode of the   12.7%
                                 chain unit's registers
================================ ================================== =========================

The rates are the chip enables' duty on the workload run of the release 1.0
sign-off (its activity of s13), the clears after reset included; the gates
leave the access pattern as it was, and the workload run takes the same
78,376 cycles with them. Every enable comes from a register or a short
decode of one, and is timed like any clock gate enable, with a full cycle to
the gate. There is exactly one gate between the bank's clock and its macro,
and the clock tree script finds it as the cell that drives the macro's clock
pin. It takes the size of a leaf buffer (ICGx4) and is fed one buffer further
up the tree than the registers around the macro, so that the macro's clock
comes ahead of theirs; that pays for part of the 50 ps of hold at its inputs
and gives the read path the same head start. Since release 1.3 the top's tree
stage then moves any SRAM gate whose macro is still clocked after the
registers' mean at SS to a nearer tree net or another size, which brings it
back to the mean or ahead of it (run record r11).

Since release 1.3 the lanes' five macros are gated the same way, each by
its chip enable (``u_sram_gate`` in the lane's context table, one a bank,
and in its quarantine buffer), which took a lane's macro power from 15.44
to 0.72 mW (run record g01).

The read data of a gated macro holds from one access to the next. With the
free clock our models drove it unknown after a cycle without an access. No
read may rely on either: each reader takes the word only in the cycle after
its access (the bank's response tag and write phase, and the chain unit's
``table_word``, in the read paths above). ``make sram-window`` checks this.
It runs the twelve bench runs on models whose read word is inverted 1.1
cycles after its access edge, unless another access came first, so a reader
one cycle late sees a wrong word where the chip would show a held or unknown
one. All twelve runs pass, and ``make test-sram-window`` shows two of them
failing when the word turns at 0.45 ns, before the edge at which it is read
(run record p02).

The saving rests on the macros' typical-only view, which charges the whole
access energy to the clock pin; a macro whose own view charged idle edges
less would save less.

Hold at the macro inputs
------------------------

Each SRAM input needs 50 ps of hold, plus the 10 ps of hold uncertainty at
the fast corner, which a register beside the macro does not give. The layout
therefore adds hold buffers where an input misses: the plan allowed for one
to a few on each of the 1,220 inputs at the top and the 556 in each lane. As
routed, 121 chains of hold buffers end at SRAM inputs at the top and 121 in
each lane (run record r07). The macros' pin edges face the logic with room for
those buffers.

Withdrawn macro
---------------

A set-up step makes the run-time copy of the ASAP7 platform without any file
of the withdrawn macro, and synthesis and the layout read only that copy. A
script fails if the withdrawn name appears in any source, netlist, LEF, DEF or
GDS of the build or of the repository.
