Lane design
===========

A lane takes one 128-bit beat per cycle from its rx stream and never stalls
in steady state, across PDU boundaries too. Beats are issued from a two-beat
input buffer into a pipeline that cannot stall: a beat is issued only while
the delay line has room for it, and a first beat only while the verdict
pipeline can take one more PDU. Every beat is written into the delay line
and, at the same time, passes the header unit, the digest units and the pad
check. The verdict pipeline collects one result of each kind per PDU, in PDU
order, and releases the PDU's beats from the delay line to the aligner and
the output register.

Cycles below count from the rising edge at which the first beat is accepted
on the rx stream (edge 0), with the lane idle and the top answering lookups
and commits in five cycles.

=============================================== ========
event                                           edge
=============================================== ========
first beat issued into the beat register        1
queue context word read (macro clocked)         2
header complete, checks start                   3
lookup request loaded into its output register  3
header record to the verdict pipeline           5
lookup response in the response register        8
decision (beats released)                       9
final verdict of a two-beat PDU, commit loaded  10
commit response in the response register        15
last beat released from the delay line          15
=============================================== ========

Latencies, rx handshake to dma handshake, on lane 0 of an idle block with the
DMA ready, measured at the block's ports (run record d01):

============================================= =========================== ======
PDU                                           from                        cycles
============================================= =========================== ======
CapsuleResp, 2 beats                          first rx beat to dma beat   18
CapsuleResp, 2 beats                          last rx beat to dma beat    17
C2HData, digests on, PDO 28, DATAL 1 to 16    first rx beat to first dma  18
C2HData, digests on, PDO 28, DATAL 1 to 16    last rx beat to last dma    16
C2HData, digests on, PDO 28, DATAL 17 or more first rx beat to first dma  15
C2HData, digests on, PDO 28, DATAL 17 or more last rx beat to last dma    15
============================================= =========================== ======

A larger PDO delays the first data beat, and the last by up to two cycles. At
DATAL 64 to 1,001, PDO 32 gives 16 and 15 or 16 cycles, and PDO 128 gives 25
and 16 or 17.

The lookup round trip reads 5 in LOOKUP_MAX when uncontended. A commit leaves
one cycle after the final verdict, and its answer releases the PDU's last beat
in the cycle in which it reaches the response register, two cycles before the
beat reaches the dma port.

Input and issue (lane_rx)
-------------------------

``rx_ready`` is a register, set while the two-entry input buffer will still
have a free entry after the current cycle, so a beat arriving in the cycle
after ``rx_ready`` falls always has room. The buffer head is issued into the
beat register when three counters allow it: beats issued and not yet out of
the delay line (at most 28, ``DLY_DEPTH``), PDUs issued and not yet out of
the delay line (at most 15, ``PDU_MAX``), and PDUs issued and not yet taken
by the verdict pipeline (at most 12, ``VERDICT_MAX``). Because nothing after the issue stalls, every per-PDU FIFO behind
it is sized by these limits and has no full check. ``rx_bytes`` is not used,
since PLEN and DATAL give every boundary that the lane needs.

Queue contexts (lane_qctx)
--------------------------

The 512 contexts sit in four 128x64 macros, bank = qid[1:0], with every
macro input driven from a register. A first beat loads its bank's input
register at the edge at which it enters the beat register, the macro reads at
the next edge and the word is registered at the one after, ready when the
header is complete. A PDU therefore uses the word as read two cycles after
its first beat is accepted when the lane is not stalled, and later when the
issue waits. The specification leaves the order of a firmware write and a
PDU free, so this does not change any outcome.

Quarantine marks and firmware accesses share one read-modify-write engine
(read, two cycles, modify and write), which uses a bank only in a cycle that
no PDU read takes; PDU reads come at most every second cycle, so the engine
waits one cycle at most per access. A firmware write of one half is a
read-modify-write of the word. After reset all four macros are written with
zero for 128 cycles, and ``lane_ready``, ``rx_ready`` and ``mg_ready`` stay
low until then. Only context bits [9:0] are used by the lane. Bit 7 is not
defined by the specification and is kept as written.

Header and header digest (lane_hdr, lane_hcrc)
----------------------------------------------

The first two beats are captured in registers behind clock gates. The
lookup request is formed while the second beat is in the beat register (the
command ID of a CapsuleResp is in that beat), so it leaves at edge 3. The
checks of codes 12, 3 to 8 run in the next cycle on the captured header and
the queue word, and the cycle after picks the first failing one, with the
header digest result, as the header record.

The header digest folds bytes 0 to 15 into a CRC32C register in the cycle
after they are captured and bytes 16 to 23 one cycle later, then compares
with bytes 24 to 27. It is used only when the queue enables header digests.

Data digest and pad check (lane_dcrc)
-------------------------------------

Bytes outside ``[PDO, PDO+DATAL)`` are zeroed and each beat is folded in one
128-bit step. For the first data beat with ``j`` leading zero bytes the step
starts from the constant ``0xFFFFFFFF * x^(-8j) mod P`` (a table of 16), so
the leading zeros cost nothing. The ``k`` trailing zero bytes of the last
data beat are removed after the step by multiplying the register by
``x^(-8k) mod P`` in four conditional constant steps, two per cycle. The
received digest is taken from the four bytes after the data, over two beats
where it straddles them. The geometry (first and last data beat and byte) is
computed from PDO and DATAL as the second beat passes, so every beat is
masked one cycle after the beat register.

=========================== ===============================================
stage                       work
=========================== ===============================================
mask                        byte masks, pad bytes, received digest bytes
step                        128-bit CRC32C step
correct 1                   trailing bytes, 1 and 2
correct 2                   trailing bytes, 4 and 8, compare
=========================== ===============================================

The digest result of a PDU is ready four cycles after its last beat leaves
the beat register. The pad check ORs the bytes between ``24 + 4*HDGSTF`` and
PDO as they pass and gives its result once the beat holding PDO has passed,
or at the last beat. With PDO up to 255 that is beat 15 at the latest.

Verdict and command client (lane_cmd)
-------------------------------------

Lookups are read only. A lookup request queue of eight feeds the output
register; at most eight lookups are loaded and not yet used by a verdict, and
the four-entry response FIFO behind the response register can therefore
never overflow although ``lk_rsp_valid`` has no ready. The response is
captured straight from the port into the response register. A PDU whose type
names no command passes the request queue without a lookup.

A PDU also makes no lookup when the PDU before it that named a command names
the same slot, qid and CID[15:11] and is still in the lane (from its header
until its last beat leaves the delay line). Its context is then the one that
PDU leaves behind: that PDU's context with its commit applied, or unchanged
when it commits nothing (an R2T, or a PDU that was fatal or dropped). The
decision stage takes it from a register written at every final verdict of a
PDU that names a command, together with whether that PDU's looked-up word had
the right queue and CID[15:11]. This is what a lookup merged with our commits
in flight would give, except for changes by firmware or the chain unit in
between, whose order against a lookup is free anyway. Two-beat C2HData PDUs of
one command therefore cost their bank only the ADVANCE, one cycle a PDU on the
direct path and two once the view has aged (see Direct commits), and run at
the full rate. We compare only with the last PDU that named a command,
so PDUs of two commands interleaved on one lane still look up each time. A
4-bit count of headers and of PDUs leaving the delay line tells when that PDU
has left.

Verdicts are taken one PDU at a time, in PDU order, in three steps:

#. Match, once the header record, the pad result and, where needed, the
   lookup response are in. The PDU's slot is looked up among the commits in
   flight and its queue among the quarantine marks not yet seen by every
   later PDU.
#. Decision, in the next cycle. The command context as the lane sees it is
   the newest commit in flight of the slot, or else the looked-up word. The
   CMD and OFFSET checks run on it, and the PDU is released to the delay line
   as forwarded or discarded.
#. Final verdict, once the data digest result is in, in the same cycle as the
   decision at the earliest. It sends the commit, the event and, for a fatal
   PDU, the quarantine mark and the sweep request, and enters the commit in
   the table of commits in flight.

The match of the next PDU runs in the cycle of the final verdict at the
earliest; the decision then takes that verdict's commit and quarantine mark
from registers, so it sees every earlier commit of its lane. A headers-only
PDU takes two cycles from match to final verdict, and PDUs with other slots
can follow one per cycle, which lets the pipeline catch up after a slow
lookup.

A commit is not loaded into the port register in a cycle in which one of our
lookups to the same bank is loaded, and waits one cycle instead. Otherwise a
commit can take the bank just ahead of our own lookup, for two cycles when it
goes by read-modify-write. With
slots that repeat their banks every few PDUs (four lanes of back-to-back
CapsuleResps, each lane on four banks) that locks in for every lookup, the
lookup port of the crossbar falls behind, and the lane settled at 2.2 cycles
per PDU. A commit answer that arrives while none is waiting goes straight to
the delay line, without passing the answer FIFO.

A commit in flight is kept until it is acknowledged and every lookup that was
loaded before the acknowledgement has been matched. The table has one entry
fewer than the PDUs in flight (10), which is the most that can be needed, so
it never holds up a final verdict for good. A DDGST error turns ADVANCE into
FAIL (or ADVANCE_RETIRE into FAIL_RETIRE), and the entry then shows the
command as failed, which sets flag [2] of later PDUs of the command.

Direct commits
~~~~~~~~~~~~~~

Every commit carries the context word that we expect the bank to hold, its
assumed word, so that the bank can write the new word without reading it
first. The assumed word is the view that the decision stage checked: the queue
{lane, qid} and CID[15:11] that the PDU names, the offset and state that the
CMD and OFFSET checks saw, and the next and prev links of our own lookup word,
or of the PDU before for a PDU that made no lookup. The top decides whether
the commit goes direct or by read-modify-write, and the answer is the same
applied flag either way.

================ ===== =====================================================
port             width meaning
================ ===== =====================================================
``cm_direct``    1     the view is young enough for the direct path
``cm_count``     8     change count of the bank read that the view rests on
``cm_links``     22    assumed next and prev links (context bits [63:42])
``cm_offset``    24    assumed expected offset
``cm_state``     2     assumed state, always active or failed
``lk_rsp_count`` 8     change count at the SRAM read of a lookup, with
                       ``lk_rsp_ctx``
================ ===== =====================================================

Each view carries a change count and an age, which travel with its offset and
state. A view taken from our own lookup takes the count that came with the
word, a view merged from a commit in flight takes that entry's count, and a
view taken from the PDU before takes that PDU's count. The age counts ticks
of the lane's cycle counter, one every 32 cycles, from the cycle in which the
lookup response reached the response register, and stops at 2. It is kept
beside every stored view (the response FIFO, the decision stage, the commit
table and the registers of the PDU before) and ticks there. A commit asks for
the direct path when its view's age is below 2 at the final verdict, so the
view is less than 64 cycles old.

The age keeps the count from coming round between the bank read and the
grant. A bank's count rises at most once every two cycles, so 256 increments
take at least 510 cycles. From the bank read to the final verdict is at most
65 cycles. After it, the commit waits behind at most six earlier commits of
ours (three in the commit FIFO, the port register and the crossbar's two input
registers), and each is granted within 20 cycles of reaching the head (nine
other requesters at two cycles each). A lookup of ours to the same bank holds
the port register back one cycle at a time, and we load at most one lookup
per PDU, which takes two cycles, so the holds at most double that wait, plus
about 30 cycles for lookups already queued. The whole stays below about 430
cycles. Note that the age is judged at the final verdict and not when the
commit leaves the lane, so the time in our own commit FIFO is part of the sum.

For example, a stream of headers-only CapsuleResps to slots of one bank has
its lookup answer a few cycles before the final verdict, so every RETIRE goes
direct and the bank spends two cycles a PDU (the lookup and the RETIRE). A
PDU that makes no lookup inherits the age of the PDU before, so a run of
C2HData PDUs of one command goes direct for 32 to 63 cycles after its lookup
and then commits by read-modify-write, two bank cycles a PDU, which still
keeps up with one lane.

The direct path adds about 2,600 cells to ``lane_cmd``, mostly the wider
commit FIFO (109 bits an entry) and response FIFO (72 bits). The lane comes to
40,549 cells against 38,202 before, by ``make synth-pve_lane`` on the RTL
before and after the change.

A fatal PDU's quarantine mark is kept until the engine in ``lane_qctx`` has
issued its write. A PDU of the mark's queue that was issued up to that edge
read the word before the write, so it must be dropped if it is matched after
the fatal PDU's final verdict. Each PDU learns this itself: a 12-entry queue
in issue order (``VERDICT_MAX``, the most PDUs issued and not yet matched)
holds every such PDU's queue number and a covered bit. The bit is set when
the PDU is issued while a mark of its queue waits for its write (the cycle of
the write included, and a mark taken in the same cycle), and when a mark is
taken for the queue of a PDU already waiting. A PDU matched in the very cycle
of the final verdict is caught by the verdict register, as before. A covered
PDU is dropped at its match. Two marks are held, and a third fatal PDU waits
for the older mark's write, which the engine issues within about five cycles
whatever the verdict pipeline does.

Release 1.1 kept each mark until every PDU issued up to its write had been
matched. A third fatal PDU close behind two others then waited in the
decision stage for a mark, while both marks waited for PDUs behind it, and
the lane stopped taking beats (the stall that release 1.2 mends; see the
design review table and the model check notes). The rule above drops exactly
the same PDUs, and a mark no longer waits for the match stage. A sweep request leaves once its PDU's event has been
sent and every commit made before it has been acknowledged; two requests can
wait in the lane.

Events wait for their headers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.4 an event enters the event port's register only once its
PDU's header is kept in the quarantine buffer or counted as dropped there.
The quarantine buffer reports each kept or dropped header (``kept``, a last
beat with an error code leaving the delay line), and those come in PDU order
and after their verdicts. ``lane_cmd`` therefore counts the kept headers of
events not yet sent (``headers_kept``, 0 to 5): the oldest events own them,
the one in the port register first. The queue's head may load while the
count is more than the register's share, that is 1 with an event in the
register and 0 without, and the event queue's ``hold`` (``event_wait``)
keeps it back otherwise, so the direct path into an empty register is never
taken any more.

The kept header and the sent event both come late in the cycle (the first
behind the DMA's ready, the second behind the event port's ready), so the
count takes them a cycle late, through ``header_taken`` and ``event_gone``,
and ``headers_ahead`` adds them back. The wait then reads registers only and
stays off the late paths into the event register. With the DMA ready an
event leaves 7 to 9 cycles after its final verdict (release 1.3: 1), so the
four-entry event FIFO holds a few more events during bursts; with the DMA
held low the events wait with the PDU's beats. ``event_wait`` is kept as a
net of its own in synthesis.

Rules decided here, where the interface specification leaves room:

* A PDU on a quarantined queue, or after a fatal PDU of its queue with a
  context read before the quarantined bit was set, is dropped before any
  check, DISABLED included.
* Events leave from ``lane_cmd``, which orders them with the commits and the
  sweep requests, each once its header is kept (release 1.4).
* PDU_COUNT, PDU_FORWARDED, PDU_ERRORS and PDU_DROPPED count at the final
  verdict. A DDGST PDU counts both as forwarded and as an error.
* A counter write clears the counter; an event in the same cycle is counted
  after the clear. LOOKUP_MAX holds 8 bits (up to 255 cycles), read as a
  32-bit register.
* A PDU that makes no lookup because the PDU before it named the same
  command sees the context as that PDU leaves it, so a firmware write or a
  chain unit change of the word in between is not seen by it. The
  specification leaves the order of a lookup against such a change free.

Delay line (lane_dly)
---------------------

Every issued beat is written into one of 28 entries, each behind its own
clock gate. A beat leaves once its PDU has been decided; the last beat also
waits for the final verdict and, when the PDU commits, for the commit's
answer, which gives the poison. The depth follows from a stream of
headers-only CapsuleResps: their last beat waits for the RETIRE answer,
about 13 cycles after it was issued, and beats keep arriving one per cycle.
Sixteen entries sustain one such PDU every two cycles with five-cycle lookups
and commits only. The line has 28 entries and takes 15 PDUs, because under
bank contention single round trips reach about 14 cycles (below). A large PDO delays the
decision until the pad check has passed the beat that holds PDO (beat 15 for
PDO 255); the rate of a stream of PDUs with PDO near 255 has not been
measured and is expected to be below the full rate.

A stream of back-to-back CapsuleResps holds 14 beats in the line when
lookups and commits take five cycles. With random slots on four lanes the
banks are busy 37.5% of the time, and the lookup or the commit of one PDU can
wait up to about 14 cycles for its bank. The source then offers a beat in
every cycle, so a cycle in which ``rx_ready`` is low is lost for good. The
rate is therefore set by how often one PDU's own round trip is longer than the
in-flight limits cover, and not by how fast the line drains after it. Once
the line is full, a PDU that is not itself late leaves at the rate at which
it came in and needs no catch-up.

We measured this with the headers run of the top-level testbench (its check
of four lanes of CapsuleResps to random distinct slots, in Verilator with
start-state seed 11 and stimulus seeds 1, 3, 5 and 9):

============================================================ ==============
lane RTL                                                     cycles per PDU
============================================================ ==============
20 beats, 11 PDUs, 8 verdicts, 4 lookups                     2.016 to 2.141
the same, both beats of a two-beat PDU released in one cycle 2.047 to 2.188
28 beats, 15 PDUs, 12 verdicts, 8 lookups (as built)         2.000
============================================================ ==============

Releasing a pair costs only about 120 cells, but it gives nothing. The
larger limits need the request, record and skip FIFOs of ``lane_cmd`` at 12
entries as well. They add about 4,800 cells to a lane (3,300 in
``lane_cmd``, mostly the 14 entries of the commit table, and 1,550 in the
line), and the synthesis estimate then misses ``lane_ready`` by about 20 ps.
With any one of the four limits at a lower value than in the last row the run
gives 2.016 to 2.047 on stimulus seed 1. The lane is built with the limits
of the last row, and the pair release was left out.

Realignment and output (lane_align, lane_tx)
--------------------------------------------

Output beat ``j`` of a C2HData is PDU bytes ``PDO+16j`` to ``PDO+16j+15``,
formed from the carry register (the previous beat) and the current beat by a
16-byte rotator, and is sent as input beat ``PDO/16 + j + 1`` arrives. The
last output beat waits for the PDU's last input beat, which brings the
poison. When the data ends in the last input beat, the last output is formed
from the carry alone in the next cycle, which can only bring the next PDU's
first beat and so never needs an output of its own. When one digest-only beat
follows, the last output is kept in the carry register until that beat
arrives. Bytes past DATAL are zero. A CapsuleResp or R2T leaves as one beat
formed with a rotation of 8 from its two beats. The descriptor goes on the
first output beat. ``lane_tx`` is the output register with a skid register
behind a registered ready, and its sideband is reset so that no dma control
output is unknown after reset.

Quarantine buffer and management (lane_qbuf, lane_ctl)
------------------------------------------------------

The first two beats of each PDU are captured as they leave the delay line.
When the PDU's last beat carries an error code, bytes 0 to 27 and the verdict
word are written at the tail of the ring, or QBUF_DROPPED counts the header
when all 64 entries are in use. A QBUF_POP in the same cycle as a new header
is taken first, so a full buffer keeps the new header and an empty one does
not lose it. Firmware reads wait for a cycle without a header write.

The management port takes one access at a time. ``mg_ready`` is a register.
An access is decoded in the cycle after it is taken; a register access is
answered in the next cycle, a context or buffer access after the memory
access. Lane-local addresses are AHB address
bits [13:0]. An address outside the map, an address not aligned to a word, a
write to QBUF, LANE_STATUS or QBUF_HEAD, and 0x1800 to 0x1FFF and 0x2024 to
0x3FFF end with ``mg_rsp_error``. A read of QBUF_POP returns 0.

Clock gating
------------

Most registers of the lane load only now and then: a FIFO entry once a PDU,
the decision stage once a verdict, the header capture twice a PDU. They sit
behind clock gates (``cell_clock_gate``, the kit's ICG with its test enable on
``test_mode``), so they see a clock edge only in a cycle in which they load
and need no feedback multiplexer to hold their value. In scan shift
``test_mode`` is high and every gate stays open.

Each of the five macros is clocked through a gate of its own beside its
wrapper (``u_sram_gate`` in ``lane_qctx``, one a bank, and in ``lane_qbuf``),
enabled by the macro's chip enable, which is a register. A macro therefore
sees a clock edge only in a cycle with an access, as the top's macros do
(memory plan, SRAM clocks). Its read data then holds until the next access,
and every reader takes the word only in the cycle after its own access, which
``make sram-window`` checks.

Registers that load in nearly every cycle of a stream stay on the free clock:
the beat register, the digest steps, the aligner, the delay line's output
register and ``lane_tx``. So do registers with a reset, the counters, the
small state of each unit and the narrow FIFOs below.

===================================== ===== ========= ===========================================
registers                             gates registers enable
                                            per gate
===================================== ===== ========= ===========================================
``lane_rx`` input buffer entries      2     138       beat accepted into the entry
``lane_hdr`` header capture           2     137, 96   first beat, second beat
``lane_qctx`` macros                  4     1 macro   bank chip enable (``bank_ce``)
``lane_qctx`` write data              1     64        clear, or the engine's write
``lane_qctx`` engine read word        1     64        engine in its DATA state
``lane_qctx`` firmware answer         1     32        engine answers a firmware read
``lane_cmd`` request FIFO entries     12    12        header of a PDU (``lookup_push``)
``lane_cmd`` response FIFO entries    8     72        lookup response in the response register
``lane_cmd`` lookup stamp entries     8     8         request waiting in the lookup port
                                                      register (``lk_valid``)
``lane_cmd`` header record entries    12    103       header record
``lane_cmd`` issue-order queue        12    9         first beat issued into the entry
numbers
``lane_cmd`` release token entries    15    91        PDU released to the delay line
``lane_cmd`` final token entries      15    23        final verdict
``lane_cmd`` commit FIFO entries      4     109       final verdict with a commit
``lane_cmd`` event FIFO entries       4     37        final verdict with an event
``lane_cmd`` commit table entries     14    45        final verdict with a commit, entry taken
``lane_cmd`` decision stage           1     191       match (``a_ready``)
``lane_cmd`` view of the last PDU     1     57        final verdict of a PDU that names a
that named a command                                  command
``lane_cmd`` last verdict             1     54        final verdict
``lane_dly`` entries                  28    130       beat issued into the entry
``lane_qbuf`` header capture          2     128, 96   first and second beat leaving the line
``lane_qbuf`` macro                   1     1 macro   chip enable (``sram_ce``)
``lane_qbuf`` verdict word            1     32        failed PDU's last beat
``lane_qbuf`` read register           1     32        two cycles after a firmware read
===================================== ===== ========= ===========================================

The clock gate report of the synthesized lane (``make clock-gates-pve_lane``
on this RTL) counts 151 gates, 9,951 of the 12,810 registers behind them and
all five macros, and no gate covers fewer than eight registers. Of the 2,859
registers on the free clock, 2,464 still load through a multiplexer, most of
them in the registers that load in every cycle of a stream. Synthesis
(``make synth-pve_lane``) gives 32,315 cells, against 41,400 for the same
RTL without the gates of this section, whose report counted 32 gates and
8,318 registers held through a multiplexer.

A FIFO entry of eight bits or more (``lane_fifo``) has a gate of its own,
enabled by the FIFO's ``write`` at the entry's write index. ``push`` moves the
write index on and is kept apart from ``write``. For the request FIFO, the
response-word FIFO and the two port queues (``lane_outq``), ``write`` is the
arrival itself, also when the entry passes straight on and the FIFO stays
empty. The entry at the write index is free then, so the extra write changes
nothing. The lookup stamps are written in every cycle in which a request
waits in the lookup port register, and the crossbar takes the request at the
last of those writes, so the stamp holds the cycle of the take. At most
``LOOKUP_MAX`` lookups are loaded and not yet used, the waiting one among
them, so the entry at the write index is free while a request waits. Narrower
FIFOs (the pad, skip, digest and commit-answer marks) keep a plain load
enable, since a gate would cost more than the bits it saves.

A gate's enable must settle before the rising edge at the gate, whose clock
runs ahead of the registers behind it by the gate and its part of the tree.
No enable depends on ``lk_ready``, ``cm_ready`` or ``ev_ready``, which arrive
late in the cycle (design plan, Lane port budgets). The registers
that wait for them keep their load enables: the lookup port register
(``lk_slot``), the commit and event port registers (``lane_outq``, 109 and 37
bits) and the pointers of the FIFOs in front of them. The event port's enable
was the lane's third closest path on the release 1.0 layout (+14.0 ps at SS,
run s10). The skid register of ``lane_tx`` keeps its enable too, because it
hangs on ``dma_ready``. The longest enable is the final verdict
(``final_now``), which enables the token FIFOs, the commit table, the port
queues and the two registers of the last verdict, as late as the load enables
that it replaces and no later.
