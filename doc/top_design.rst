Top level design
================

The top of ASTRAGAL-PVE holds what the four lanes share: the 2,048 command
contexts behind a crossbar, the chain unit that keeps the per-queue command
chains and runs the abort sweep, the event queue, the command post port and
the AHB-Lite slave with its bridge to the core clock. Everything but the AHB
slave and the fabric half of the bridge runs on ``core_clk``.

============== =================================================================
module         contents
============== =================================================================
``top_xbar``   input registers of the ten requesters, per-bank round-robin
               arbitration, response select and response registers
``top_cctx``   16 bank controllers (``top_bank``), each with one 128 x 64 SRAM,
               and the clear after reset
``top_chain``  job order, chain table (2048 x 39), posts, unlinking, sweep,
               firmware access to the table, the chain unit's event register
``top_evq``    event queue of ``EVQ_DEPTH`` entries with the lane input
               registers and the write arbiter
``top_cmdin``  command post port
``top_bridge`` core half of the bridge, top registers, core-side ready
``top_ahb``    AHB-Lite slave, fabric registers, fabric half of the bridge
``top_rst``    reset synchronisers and the core reset's registered copies
============== =================================================================

``top_skid`` (two-entry input register) and ``top_round_robin`` (arbiter) are
small helpers used inside these units.

Crossbar and command lookup path
--------------------------------

The crossbar has ten requesters. Each holds one request at a time in its input
register until a bank grants it, and every request gets its response a fixed
two cycles after the grant, so the requests of one requester complete in
order.

===== ======================= ========================================= ============================
index requester               request                                   response
===== ======================= ========================================= ============================
0-3   lane 0-3 lookup port    slot                                      64-bit word, change count
4-7   lane 0-3 commit port    op, slot, cid_hi, {lane, qid}, length,    applied
                              direct, change count, assumed links,
                              offset and state
8     chain unit              op, slot, queue, cid_hi, link             word without offset, applied
9     management bridge       op, slot, 32-bit half                     64-bit word
===== ======================= ========================================= ============================

The lane ports use a two-entry input register, so ``lk_ready`` and
``cm_ready`` come straight from a flip-flop and a lane can still send one
request every cycle. The chain unit and the bridge load their held register
directly, because they wait for each response before the next request. The
crossbar puts the lane number above a commit's qid, so the bank compares the
global queue.

Every bank arbitrates in every cycle among the held requests whose slot falls
in it (``slot[3:0]``), provided the bank can take a command at the next edge.
The arbiter is round robin: the first request above the last winner wins, so
no requester waits more than nine grants of its bank. A requester asks one
bank at a time, so the OR of its grants over all banks pops its input register.

A commit that asks for the direct path gets it when the change count it
carries equals the count that its bank will have at the grant edge. For each
commit port the crossbar works out, from the port's input register and beside
the arbitration, the word that a direct commit leaves (the offset plus the
length, except for RETIRE, and the new state), and compares the port's count
with the grant count of every bank. The winner's result goes into the bank's
command register like any other field of the request, so the decision adds
nothing after the one-hot select.

The uncontended lookup, counted in edges of ``core_clk``:

==== =============================================================================
edge what is registered
==== =============================================================================
0    lane: request in the lane's output register
1    crossbar: request in the requester's input register
2    bank: arbitration done, command in the bank's command register
3    SRAM: address captured (read)
4    crossbar: read word through the 16-way select, in the requester's response register
5    lane: word in the lane's response register
==== =============================================================================

This is the five-cycle lookup that LOOKUP_MAX reports. The commit response
follows the same schedule. The 16-way select is an AND-OR over the banks, each
bank's read word gated by the one-hot requester tag that the bank holds for the
cycle after its read, so the select needs no decoding after the SRAM.

Bank controller
---------------

A bank controller (``top_bank``) has a command register and a response tag.
The command register holds the op, the word (``slot[10:4]``), the operands and
the one-hot requester, and for a lane commit the word that a direct commit
writes (the lane's links, the new offset and state from the crossbar) and
whether it goes direct. A lookup (op READ) and a
direct commit hold it for one cycle. Any other change holds it for a second
cycle, the write phase, in which the SRAM output of the read is modified and
written back to the same word. The SRAM address, enable and write enable, and
the data of a direct write, come straight from the command register.

A read-modify-write granted at edge 2:

==== ================================================================================
edge bank
==== ================================================================================
2    command register loaded; the SRAM reads during the following cycle
3    read captured; write phase starts: ``rd_out`` is checked and modified into
     ``wd_in`` in this cycle, and no grant is given for edge 3
4    new word written; requester tag makes the crossbar take the old word and
     the applied flag into the response register; next command may be loaded
5    a command loaded at edge 4 reads the written word
==== ================================================================================

A direct commit granted at edge 2 writes its word at edge 3, where the bank
may take the next command, and its applied flag reaches the crossbar's
response register at edge 4, as a read-modify-write's does. So a bank serves a
lookup or a direct commit every cycle and a read-modify-write every second
cycle, and a later request to the word always reads the written value. For
example, a commit to slot 0x010 granted at edge 2 and a lookup of slot 0x020
(the same bank) that reached its input register at edge 2 are served at edges
2 and 3 when the commit goes direct, and at edges 2 and 4, so that the lookup
takes six cycles instead of five, when it goes by read-modify-write.

The operations, all checked on the word as read:

=============== ============ ========================================================
op              from         applies when, and the change
=============== ============ ========================================================
READ            lane, bridge never changes the word
ADVANCE         commit       queue, cid_hi match, state active or failed: offset += length
FAIL            commit       as ADVANCE, and state failed
RETIRE          commit       as ADVANCE, state retired, offset kept
ADVANCE_RETIRE  commit       as ADVANCE, and state retired
FAIL_RETIRE     commit       as ADVANCE, and state retired
CLAIM           chain unit   state free: queue, cid_hi, active, offset 0, prev = link
LINK_NEXT       chain unit   always: next = link
LINK_PREV       chain unit   always: prev = link
ABORT           chain unit   queue matches and active or failed, or retired: state free
WRITE_LOW/HIGH  bridge       always: one 32-bit half
=============== ============ ========================================================

A direct commit is not checked against the word in the SRAM. It writes its
word and answers applied, because its lane sends a commit only when its own
view passes the commit's checks, and a current change count makes that view
the word in the SRAM.

The offset adder is the longest path of the write phase. Its sum meets the
rest of the new word only in the last multiplexer before ``wd_in``, and all
other selects are ready earlier.

Change count
~~~~~~~~~~~~

Every bank keeps an 8-bit change count, cleared by the core reset, which
wraps. It rises by one at the end of the write cycle of every change by the
chain unit or the bridge (CLAIM, LINK_NEXT, LINK_PREV, ABORT, WRITE_LOW,
WRITE_HIGH), whether it applies or not. Lane commits never raise it. A lane's
view is exact while no such change has reached the word since the lookup
that the view started from, because every lane commit that lands in between
is merged into the view in the lane. A commit that finds another word than
its lane expected can only follow such a change, and every view that takes
that commit's prediction also takes its older count, so it is already stale.

A lookup's answer carries the count of its SRAM cycle to the lane. Only a
change in its write cycle moves the count at the end of a cycle, and a
lookup's read cycle is never one, so the crossbar selects the count register
itself in the response cycle. The crossbar compares a commit's count with
``grant_count``, the count as it will stand at the next edge: one more than
the register while a change of the chain unit or the bridge is in its write
cycle. A commit granted in that cycle is loaded at the edge that writes the
change, so it must see the raised count, or its direct write would undo the
change in the next cycle.

For the testbench's own checker the bank names ``direct_write``, which is 1
exactly in the cycle in which a direct commit writes the SRAM.

After a core reset every bank writes zeros to its 128 words, all banks in
parallel, in 128 cycles; no grant is given during the clear.

Chain unit
----------

The chain unit (``top_chain``) runs one job at a time: a post, a sweep or a
firmware access to the chain table. Sweep requests wait in one register per
lane, and the firmware access in one more. Jobs start in arrival order, kept by
a five-by-five age matrix. A post is taken only while the unit is idle with no
job waiting (``cmd_ready`` is low otherwise), so it never passes a waiting
job. Jobs arriving in the same cycle go in this order: post, sweeps by lane
number, firmware.

The chain table has one read or write per cycle. A read is registered in the
cycle after the access. A crossbar request from the chain unit returns four
cycles after it is issued (input register, command register, SRAM, response
register), and the next request can be issued in the cycle in which the
response is seen.

A post of CID ``c`` to queue ``q`` (slot ``s = c[10:0]``):

1. Read the table word of ``q``. If ``q`` is quarantined, the post is refused
   (POST_REFUSED, detail 1).
2. CLAIM ``s`` with prev = the old tail. If it applies, and the chain was not
   empty, LINK_NEXT the old tail to ``s``. Then write the table word (tail
   ``s``, and head ``s`` if the chain was empty).
3. If CLAIM finds the slot active or failed, the post is refused
   (POST_REFUSED, detail 2).
4. If CLAIM finds the slot retired, the slot is unlinked from its old queue
   ``q'`` (the queue in the context): read the table word of ``q'``; if ``s`` is
   its head, the head becomes ``s``'s next; if it is its tail, the tail becomes
   ``s``'s prev; if it is both, the chain becomes empty; otherwise LINK_NEXT
   prev to next and LINK_PREV next to prev. The changed table word is written,
   an ABORT frees the slot, and the post starts again from step 1, which also
   covers ``q' = q``.

``cmd_ready`` rises again in the cycle after the job ends. Cycles from the edge
at which the post is accepted to the first cycle with ``cmd_ready`` high, with
no lane request on the banks, measured at the block's ports (run record d01):

============================================================================ ======
post                                                                         cycles
============================================================================ ======
free slot, empty chain                                                       9
free slot, appended to a chain                                               13
retired slot in the middle of another chain, empty chain                     32
retired slot in the middle of another chain, appended to a non-empty chain   36
refused, quarantined queue                                                   5
============================================================================ ======

A sweep of queue ``q`` reads the table word, writes it back with the
quarantined bit set, and then walks the chain from head to tail. For each slot
it issues ABORT with queue ``q``; the response carries the old word, whose next
link gives the following slot, so reading the link and aborting are one atomic
access. If the slot was active or failed and the ABORT applied, an ABORT event
(cid ``{cid_hi, slot}``, detail the old state) goes into the unit's event
register. An ABORT is issued only while the event register is empty, which is
how the sweep waits while the event queue is full. After the tail, the table
word is written with the chain empty and the quarantined bit kept, and
SWEEP_DONE is raised. By this sequence a slot takes five cycles, or six when
it raises an event that the queue takes at once.

A firmware access reads the table word, answers with the requested half (half
1 holds bits [38:32] in [6:0]) and, for a write, writes back the word with that
half replaced, in three cycles.

After a core reset the table is cleared, one word a cycle, in 2,048 cycles.

Event queue
-----------

The event queue (``top_evq``) has five sources: one input register per lane,
which takes one event every second cycle with a ready straight from a
flip-flop, and the chain unit's event register, which carries POST_REFUSED,
ABORT and SWEEP_DONE. A round-robin arbiter writes at most one event a cycle
while the queue is not full. The queue holds ``EVQ_DEPTH`` events: the oldest
in the output register that drives ``evt_*`` and the others in clock-gated
entries of a circular buffer, one clock gate per entry. The lane input
registers have a clock gate each as well. The TOP_STATUS event
count includes the output register. The queue is full at ``EVQ_DEPTH`` events,
counted from the registers of the cycle, so a pop and a write in the same cycle
at full depth leave the write for the next cycle.

Command port
------------

``top_cmdin`` holds one post. ``cmd_ready`` is a flip-flop: it is high when the
core side is ready, the chain unit will be idle in the next cycle with no job
waiting, and no post is held. A post accepted at an edge therefore drops
``cmd_ready`` from the next cycle until its job has ended. While the port is
open the post registers follow ``cmd_queue`` and ``cmd_cid``, so the late
``cmd_valid`` reaches only two flip-flops.

AHB slave and bridge
--------------------

ID, STATUS and SCRATCH answer with no wait state. The address is decoded in
full: ``haddr[31:18]`` must be 0, and 0x00000 to 0x00FFF are the fabric
registers. Addresses 0x01000 to 0x2FFFF go to the core side, which answers
ERROR for holes in the map and for writes to read-only registers. Everything
else, and every access that is not a word access, ends with the two-cycle
ERROR response (HREADYOUT 0 with HRESP 1, then HREADYOUT 1 with HRESP 1). A
read of SCRATCH in the cycle after its write returns the written data.

A core-side access goes through a four-phase handshake. The fabric side holds
the address at the address phase and the write data at the first data cycle;
neither register is reset. The address register is loaded through an enable,
not behind a clock gate. In a burst the master moves HADDR at the edge that
samples the address phase, and the cycle-based simulator that runs the
testbench evaluates a gated clock after the testbench's updates of that edge,
so a gated address register took the next beat's address there. The write
data register keeps its clock gate, since HWDATA holds through the first data
cycle of a core-side access. The request rises once the fabric side sees both
core-side levels, busy and acknowledge, low. The core side, on seeing the
request while ready, copies the held address and data into its own registers
and raises busy. When the access is done it holds the answer (data and error)
and raises acknowledge. The fabric side then takes the answer, ends the AHB
transfer (OKAY with HRDATA, or ERROR) and drops the request. The core side
drops acknowledge and busy together once it sees the request low.

=================== ================= ======================== ==============
signal              from              to                       crossing
=================== ================= ======================== ==============
request             ``top_ahb``       ``top_bridge``           synchroniser
held address, data  ``top_ahb``       ``top_bridge``           held, qualified by the request
busy                ``top_bridge``    ``top_ahb``              synchroniser
acknowledge         ``top_bridge``    ``top_ahb``              synchroniser
answer data, error  ``top_bridge``    ``top_ahb``              held, qualified by acknowledge
core ready          ``top_bridge``    ``top_ahb``              synchroniser
=================== ================= ======================== ==============

On the core side the access goes to the top registers at once, to a lane
through its management port (``mg_*``, shared address and data, one lane's
``mg_valid`` at a time, lane-local address ``haddr[13:0]``), to a command
context through the crossbar's management requester (a half write is a
read-modify-write in the bank), or to a chain word as a firmware job of the
chain unit. A TOP_CONFIG read from the fabric takes about 8 ``fab_clk``
cycles in the unit testbench.

A fabric reset clears the request and the fabric state machine but not the
held registers. A core access in flight finishes on the core side, and the
fabric side raises no new request until it sees busy and acknowledge low, so
an old acknowledge can never be taken for a new request. A core reset clears
busy, acknowledge and ready. The fabric side, still holding its request, waits
through the clear; the core side takes the request again once it is ready and
carries it out once. New core-side accesses end with ERROR while STATUS[0] is
0.

Resets
------

``top_rst`` passes each reset pin through a two-stage reset synchroniser
(``cell_reset_sync``), whose flops are cleared asynchronously by the pin and
released two edges of their own clock after the pin's rise reaches them, up
to 800 ps after it changes at the port. These are the only
asynchronous clears in the design. One register per lane and one per group of
top units (crossbar, banks, chain unit, the rest) carries the core reset on,
so every lane and unit sees a registered synchronous reset, three edges after
the raw release. The clears then start; with the lanes' own 128-cycle clear
in parallel, the core side reports ready about 2,052 cycles after the raw
release, and ``rxN_ready`` and ``cmd_ready`` stay 0 until then. The top gates
each lane's ``rx_ready`` and ``rx_valid`` with the core-side ready, because the
top's chain table clear outlasts the lanes' own.

The fabric registers take the synchronised fabric reset. The slave is
therefore still in reset for two edges after the rise of ``fab_rst_n``
reaches its synchroniser, and the interface specification gives the first
edge at which an access is taken.

Clock gating
------------

Registers that hold a value over several cycles and load only now and then
sit behind clock gates (``cell_clock_gate``, the kit's ICG with its test enable
on ``test_mode``). They see a clock edge only when they load, and need no
feedback multiplexer. Every SRAM macro has a gate of its own beside its
wrapper, enabled by the macro's chip enable: ``u_sram_gate`` in each bank
controller and ``u_table_gate`` in the chain unit (memory plan, SRAM clocks).
The lanes gate their own macros and registers in the same way since release 1.3 (lane design notes, Clock gating).

===================================== ===== ========= ===========================================
registers                             gates registers enable
                                            per gate
===================================== ===== ========= ===========================================
bank command register (``top_bank``)  16    119       grant to the bank (``command_valid``)
bank change count                     16    8         change in its write cycle, or reset
bank SRAMs                            16    1 macro   ``clearing | command_held``, two registers
chain table SRAM                      1     1 macro   ``table_enable``, a decode of the chain
                                                      unit's registers
lookup input registers, output and    8     11        output: taken from the port or the skid;
skid (``top_skid``)                                   skid: a transfer in
commit input registers, output and    8     109       as the lookup input registers
skid (``top_skid``)
chain unit and bridge requests        2     42, 47    ``chain_load``, ``manage_load``
(``top_xbar``)
event queue lane input registers      4     39        event taken from the lane
event queue entries and head          8     39        write to the entry, load of the head
AHB scratch and held write data       2     32        on ``fab_clk``
===================================== ===== ========= ===========================================

The clock gate report of the synthesized top (``make clock-gates-pve_top``,
run record p02) counts 79 gates on ``core_clk`` and 2 on ``fab_clk``, 3,613 of
the 5,072 registers behind them and all 17 macros. The largest groups left on
the free clock are the crossbar's response registers (``lk_rsp_ctx``, which
load in every cycle, with zero when no answer is due), the round-robin
pointers and the bank's response tags.

The output register of a two-entry input register (``top_skid``) loads when it
is free and there is an entry for it, from the skid or from the port. The skid
takes every transfer in, also one that goes straight on to the output register,
so that its gate enable is the port's ``valid`` and ``ready`` alone and does
not wait for the grant. The output register's enable does contain the grant
(``out_pop``), as its load enable did before; it sits on the arbitration path
from edge 1 to edge 2. So does the bank's command gate, whose enable is the
OR of the bank's grants. The routed layout must confirm both against the
gate's earlier clock.

Rules settled here
------------------

The interface specification leaves these open, and the top implements them as
follows:

- A post and a sweep request taken in the same cycle: the post goes first.
  Sweep requests of several lanes in one cycle go by lane number, and a
  firmware chain access arriving with a sweep goes after it.
- The quarantined bit is set when the sweep job starts. Posts cannot be taken
  while a sweep request waits, so the outcome is the arrival order.
- A post to a retired slot unlinks it, frees it with ABORT and restarts the
  post, so the slot's old and new queue may be the same.
- CLAIM leaves next unchanged and sets prev to the table's tail even when the
  chain is empty.
- ABORT frees a retired slot whatever its queue.
- Commit op codes 5 to 7 act as ADVANCE_RETIRE. The lanes never send them.
- A post's table write clears the spare bits [38:24]; a firmware write of half
  1 takes bits [38:32] from ``hwdata[6:0]`` and ignores the rest.
- POSTS counts every post accepted on the command port, refused ones included.
- A write that clears a counter in the cycle in which it counts leaves it at 1.
- A lane event port takes one event every second cycle.
- A write to a command context answers with HRDATA 0; a read answers with the
  addressed half.

Trial synthesis
---------------

Standard cells per unit in the first trial synthesis at the slow corner, with
the lane as a black box, hierarchy and register names kept. The cells left at
the top level are mostly inverters on unit outputs, since the kit's flip-flops
have only an inverted output, and logic that synthesis moved across unit
boundaries.

=============== ======= ======== ========
unit            depth 8 depth 16 depth 32
=============== ======= ======== ========
``top_cctx``    8,725   8,754    8,669
``top_xbar``    5,587   5,618    5,594
``top_evq``     1,208   1,683    2,679
``top_bridge``  1,055   1,042    1,025
``top_chain``   934     945      947
``top_ahb``     337     336      338
``top_cmdin``   75      70       76
``top_rst``     13      13       13
top level       3,140   3,123    3,275
total           21,074  21,584   22,616
registers       3,638   3,953    4,580
=============== ======= ======== ========

The bank controllers come to about 550 cells each and the crossbar to about
5,600, as the design review expected, so the top is about 4,600 cells over its
planned 17,000 at any allowed depth. The depth moves the count by about 60
cells an entry.

The synthesis estimate of the layout puts the worst path of ``core_clk``
within a few picoseconds of the period (from 7 ps short to 1 ps spare over the
three runs). The closest paths are the write phase of a bank (``rd_out``
through the offset adder to ``wd_in``), the arbitration from the crossbar's
input registers into the bank command registers and the round-robin pointers,
and the 32-bit counters of the top registers. These are estimates from
synthesis and must be confirmed after placement.

Direct commits cost the top about 8,600 cells, by ``make synth-pve_top`` with
``EVQ_DEPTH`` 8 on the RTL before and after the change. Each bank controller
grows from about 550 to about 970 cells: the direct word (48 bits), the
direct flag and the change count in flip-flops with their load multiplexers,
and the count's adder. The crossbar gains the wider commit input registers,
the four direct-word adders, 64 eight-bit count comparisons and the select of
the direct word into every bank. A first version also compared every lane
read-modify-write's read word with the lane's expected word and raised the
count on a difference; it cost another 4,300 cells and is not needed, for the
reason given under the change count.

=============== ====== ======
unit            before after
=============== ====== ======
``top_cctx``    8,794  15,483
``top_xbar``    5,589  7,285
``top_evq``     1,198  1,201
``top_bridge``  1,000  1,005
``top_chain``   949    945
``top_ahb``     415    403
``top_cmdin``   77     78
``top_rst``     15     15
top level       3,148  3,330
total           21,181 29,741
registers       3,640  5,072
=============== ====== ======

The synthesis estimate of the layout still has the write phase of a bank as
the closest path of the top, with 6 ps to spare. The direct decision joins the
arbitration into the bank command registers, which stays among the closest
paths and must be confirmed after placement.
