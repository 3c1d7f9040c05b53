Interface of ASTRAGAL-PVE
=========================

This page specifies what is seen at the ports and registers of ``pve_top``
and of its lane partition ``pve_lane``, fully enough to build a testbench and
a reference model from it. All times are in cycles of ``core_clk`` unless a
port is on ``fab_clk``. Byte ``i`` of a 128-bit beat is ``data[8*i+7:8*i]``,
and byte ``k`` of a PDU travels in beat ``k/16`` at byte ``k%16``. Multi-byte
header fields are little-endian, as on the wire.

Streams
-------

Every stream uses a valid/ready handshake. A beat moves at a rising edge of
``core_clk`` where both ``valid`` and ``ready`` are high. Once ``valid`` is
high it stays high, with its payload unchanged, until the beat moves.
``ready`` may change freely and never depends combinationally on ``valid``.

Receive streams (``rx0_`` to ``rx3_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TCP engine hands over whole PDUs, framed by PLEN, in order per queue.
The first beat after a beat with ``last`` starts the next PDU.

=============== ===== ===== =====================================================
port            dir   width meaning
=============== ===== ===== =====================================================
``rxN_valid``   in    1     beat offered
``rxN_ready``   out   1     beat accepted; driven from a register
``rxN_data``    in    128   16 PDU bytes
``rxN_last``    in    1     last beat of the PDU
``rxN_bytes``   in    5     valid bytes of a last beat, 1 to 16; ignored on others
``rxN_qid``     in    9     queue of the PDU within the lane; read on the first beat
=============== ===== ===== =====================================================

The number of bytes delivered always equals PLEN (the TCP engine frames by
it). Every PDU is at least 24 bytes long, so it has at least two beats.

Output streams to the placement DMA (``dma0_`` to ``dma3_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =================================================
port                dir   width meaning
=================== ===== ===== =================================================
``dmaN_valid``      out   1     beat offered
``dmaN_ready``      in    1     beat accepted
``dmaN_data``       out   128   payload, realigned (see below)
``dmaN_last``       out   1     last beat of the PDU
``dmaN_bytes``      out   5     valid bytes of the beat, 1 to 16 (16 on all but the last)
``dmaN_poison``     out   1     PDU must be discarded; only on the last beat, else 0
``dmaN_slot``       out   11    CID[10:0] of the PDU's command; first beat only
``dmaN_qid``        out   9     queue within the lane; first beat only
``dmaN_offset``     out   24    DATAO[23:0] of a C2HData, else 0; first beat only
``dmaN_type``       out   8     PDU type byte; first beat only
``dmaN_flags``      out   4     first beat only: [0] LAST_PDU, [1] SUCCESS, [2] command
                                already failed, [3] 0
=================== ===== ===== =================================================

Descriptor fields (slot to flags) are 0 on beats other than the first.
While ``dmaN_valid`` is low, the other ``dmaN_`` outputs carry no meaning
and may hold any value.

A forwarded C2HData leaves as ``ceil(DATAL/16)`` beats. Output beat ``j``
holds data bytes ``16*j`` to ``16*j+15``, where data byte 0 is PDU byte PDO.
Bytes past the last valid one in the last beat are 0. A forwarded CapsuleResp
or R2T leaves as one beat, with ``last`` set and ``bytes`` 16, carrying header
bytes 8 to 23 (the CQE of a CapsuleResp, or CCCID to R2TL of an R2T).

Flag [2] is set when the command's state, as the lane sees it before this PDU
(the looked-up word merged with the lane's own commits still in flight), is
failed. The completion engine uses it on the CapsuleResp of a command that had
a data digest error.

Command post (``cmd_``)
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== =====================================================
port            dir   width meaning
=============== ===== ===== =====================================================
``cmd_valid``   in    1     post offered
``cmd_ready``   out   1     post accepted; low while the chain unit is busy
``cmd_queue``   in    11    global queue, {lane[1:0], qid[8:0]}
``cmd_cid``     in    16    CID as sent on the wire
=============== ===== ===== =====================================================

The transmit engine assigns wire CIDs whose low 11 bits are unique across all
queues of the port, and restores the host's own CID outside this block. Slot
= CID[10:0]. The chain unit takes one post or sweep at a time: ``cmd_ready``
is low from the cycle after a post is accepted until that post has taken
effect, and while a sweep or a firmware access to the chain table runs. The
transmit engine sends a command to the controller only once its post has
taken effect. A post takes 5 to 36 cycles, from the accepting edge to the
first cycle with ``cmd_ready`` high, while no lane request holds its banks and
the event queue has room, so the port takes a post at least every 37 cycles
(29.7 million a second), well above the roughly 12 million 4 KiB commands a
second of a 400 Gb/s port. Bank contention from the lanes adds to it.

Event queue (``evt_``)
~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== =====================================================
port            dir   width meaning
=============== ===== ===== =====================================================
``evt_valid``   out   1     event offered
``evt_ready``   in    1     event accepted
``evt_code``    out   4     event code (table below)
``evt_queue``   out   11    global queue
``evt_cid``     out   16    CID, or 0 where the event names no command
``evt_detail``  out   8     see the table
=============== ===== ===== =====================================================

AHB-Lite slave (``ahb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

A standard AHB-Lite slave on ``fab_clk`` with ``ahb_hsel``, ``ahb_haddr``
(32), ``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hwdata``
(32), ``ahb_hready``, ``ahb_hrdata`` (32), ``ahb_hreadyout`` and
``ahb_hresp`` (1). Only word accesses (HSIZE = 2, address aligned) are
accepted. Any other access, an address outside the map and a write to a
read-only register end with the two-cycle ERROR response and change nothing.
Accesses to core-side addresses insert wait states until the core answers.
Bursts are taken as single accesses.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =================================================
port                dir   width meaning
=================== ===== ===== =================================================
``core_clk``        in    1     core clock, 909 ps
``fab_clk``         in    1     fabric clock, 2.0 ns, asynchronous to core_clk
``core_rst_n``      in    1     core reset, active low, asynchronous assertion
``fab_rst_n``       in    1     fabric reset, active low, asynchronous assertion
``scan_en``         in    1     scan shift enable
``test_mode``       in    1     test mode: clock gates open
``scan_in``         in    20    scan chain inputs
``scan_out``        out   20    scan chain outputs
=================== ===== ===== =================================================

In functional operation ``scan_en`` and ``test_mode`` are 0. Chain ``4*L+k``
(``k`` = 0 to 3) runs through lane ``L``, chains 16 to 18 through the top's
``core_clk`` registers and chain 19 through its ``fab_clk`` registers. The
scan flops have an inverting output, so a chain may invert; the shift test
accounts for each chain's parity.

PDU checks
----------

The lane recognises four PDU types. Each other type is an error.

============== ====== ============================== ===========================
PDU            type   command ID                     leaves as
============== ====== ============================== ===========================
C2HTermReq     0x03   none                           nothing (always fatal)
CapsuleResp    0x05   CID, bytes 20 and 21           one descriptor beat
C2HData        0x07   CCCID, bytes 8 and 9           its data, realigned
R2T            0x09   CCCID, bytes 8 and 9           one descriptor beat
============== ====== ============================== ===========================

Common header fields: type (byte 0), FLAGS (byte 1: [0] HDGSTF, [1] DDGSTF,
[2] LAST_PDU, [3] SUCCESS), HLEN (byte 2), PDO (byte 3), PLEN (bytes 4 to 7).
C2HData adds DATAO (bytes 12 to 15) and DATAL (bytes 16 to 19). HDGST, when
present, is bytes 24 to 27. DDGST, when present, is the 4 bytes after the
data.

HDGST is read from bytes 8 to 11 of the second beat whatever PLEN says, so a
24-byte PDU on a queue with header digests fails HDGST. The command ID that
events and kept headers report is taken from the position that the type
names, even when an earlier check fails, and is 0 for C2HTermReq and for
unknown types.

Digests are CRC32C (polynomial 0x1EDC6F41, reflected, initial value and final
XOR 0xFFFFFFFF, so that the digest of the ASCII string ``123456789`` is
0xE3069283), stored little-endian. HDGST covers bytes 0 to 23. DDGST covers
the DATAL data bytes.

Each PDU gets the first failing check of this list, in this order, as its
error code. Later checks are not reported.

==== ============== ===== ===================================================================
code name           fatal fails when
==== ============== ===== ===================================================================
12   DISABLED       yes   the queue context's enable bit is 0
1    HDGST          yes   the queue has header digests enabled and HDGST differs from the
                          digest of bytes 0 to 23
3    TERMREQ        yes   the type is C2HTermReq
4    TYPE           yes   the type is not CapsuleResp, C2HData or R2T, or its bit in the
                          queue's allowed types is 0
5    HLEN           yes   HLEN is not 24
6    FLAGS          yes   HDGSTF differs from the queue's header digest enable; or a
                          C2HData's DDGSTF differs from the queue's data digest enable; or a
                          CapsuleResp or R2T has DDGSTF, LAST_PDU or SUCCESS set; or SUCCESS
                          is set without LAST_PDU
7    PDO            yes   a CapsuleResp or R2T has PDO other than 0; a C2HData has PDO below
                          24 + 4*HDGSTF or PDO not a multiple of the queue's alignment
8    PLEN           yes   a CapsuleResp or R2T has PLEN other than 24 + 4*HDGSTF; a C2HData
                          has DATAL of 0 or of 2^24 or more, or PLEN other than
                          PDO + DATAL + 4*DDGSTF
9    PAD            yes   a C2HData has a nonzero byte between 24 + 4*HDGSTF and PDO
10   CMD            yes   the command's context, as the lane sees it, has another queue,
                          another CID[15:11], or a state other than active or failed
11   OFFSET         yes   a C2HData's DATAO, all 32 bits, differs from the command's expected
                          offset
2    DDGST          no    a C2HData on a queue with data digests enabled has a DDGST that
                          differs from the digest of its data
==== ============== ===== ===================================================================

A PDU on a queue whose context is quarantined, or that follows a fatal PDU of
its queue and read its queue context before the lane set the quarantined bit,
is dropped before any check, without an error code: nothing leaves,
nothing is committed, no event is raised and no header is kept. It is counted
in PDU_DROPPED.

Outcomes
~~~~~~~~

============================ ===================================================
verdict                      outcome
============================ ===================================================
pass                         forwarded; commit as below; poison if the commit
                             does not apply
DDGST                        forwarded with poison; FAIL or FAIL_RETIRE commit;
                             event; header kept
fatal (any other code)       nothing forwarded; no commit; queue quarantined;
                             event; header kept; sweep request
dropped                      nothing at all, counted
============================ ===================================================

Fatal PDUs never stop a lane. A fatal PDU's verdict waits only for room for
its event and for one of the lane's two sweep requests, and a request leaves
once the PDU's event has left the lane and every earlier commit of the lane
has been answered. A lane queues up to four events and an event leaves only
after its PDU's header is kept (see Quarantine buffer), so while the lane's
``dma`` ready is held low, the fifth PDU with an error code waits for its
verdict, and the PDUs behind it wait with it, until the DMA takes beats again. With ``evt_ready`` and the lane's ``dma`` ready held high,
a burst of fatal PDUs on different queues therefore slows the lane to the
pace at which the chain unit takes the sweeps, and PDUs of other queues
behind the burst are judged and forwarded in order once it has passed.

A PDU that names the same slot, queue and CID[15:11] as the previous PDU of
its lane that named a command, while that PDU is still in the lane, makes no
lookup of its own. It sees the context as that PDU leaves it, with that PDU's
commit applied. The order of such a skipped lookup against a firmware write
or a chain unit change of the word is free. Back-to-back data PDUs of one
command therefore cost their bank one change each and no lookup.

Commits, by type: a C2HData commits ADVANCE, or ADVANCE_RETIRE when SUCCESS
is set, with length DATAL (FAIL and FAIL_RETIRE after a data digest error). A
CapsuleResp commits RETIRE. An R2T commits nothing and only looks up.

Command contexts
----------------

The top holds 2,048 command contexts of 64 bits, one per slot.

========= ======= ==========================================================
bits      field   meaning
========= ======= ==========================================================
[10:0]    queue   global queue of the command
[15:11]   cid_hi  CID[15:11]
[17:16]   state   0 free, 1 active, 2 failed, 3 retired
[41:18]   offset  expected data offset of the next C2HData, in bytes, kept
                  modulo 2^24, so a command moves at most 16 MiB; a C2HData
                  with DATAO of 2^24 or more fails OFFSET
[52:42]   next    next slot of the queue's chain
[63:53]   prev    previous slot of the queue's chain
========= ======= ==========================================================

Links are meaningful only between a chain's head and tail, which the chain
table gives.

Every change to a context is atomic in its bank, with the outcome of a
read-modify-write on the word as it stands:

================= ============== ===============================================
operation         from           applies when, and what it does
================= ============== ===============================================
LOOKUP            lane           always; returns the word, changes nothing
ADVANCE           lane commit    queue = {lane, qid}, cid_hi matches, state
                                 active or failed: offset += length
FAIL              lane commit    as ADVANCE: offset += length, state failed
RETIRE            lane commit    as ADVANCE: state retired
ADVANCE_RETIRE    lane commit    as ADVANCE: offset += length, state retired
FAIL_RETIRE       lane commit    as ADVANCE: offset += length, state retired
CLAIM             chain unit     state free: queue, cid_hi, state active,
                                 offset 0, prev = old tail
LINK              chain unit     writes next or prev only
ABORT             chain unit     queue matches and state active or failed, or
                                 state retired: state free; returns the old state
firmware          bridge         writes one 32-bit half of the word
================= ============== ===============================================

The commit operation codes on ``cm_op`` are 0 ADVANCE, 1 FAIL, 2 RETIRE,
3 ADVANCE_RETIRE and 4 FAIL_RETIRE. A commit returns applied or not applied.

A lane commit is written without a read (a direct commit) when the lane's
view of the word is known to be exact, and then it always applies. Each bank
keeps an 8-bit change count that rises with every CLAIM, LINK, ABORT and
firmware write to the bank, applied or not. A lookup returns the count with
the word, and the lane sends with each commit the word it expects to find and
the count of that view. The bank writes the commit directly when the count is
still current and the view is younger than 64 cycles, and otherwise reads,
checks and writes as the table says. The outcome is the same either way, so
nothing at the block's ports or registers shows which path a commit took.
The memory plan gives the bank schedule.

Chains, posts and the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain table has one 39-bit word per global queue: head at [10:0], tail at
[21:11], nonempty at [22], quarantined at [23], and [38:24] 0.

The chain unit takes posts and sweep requests one at a time, in arrival order,
and finishes each before the next. A post to queue ``q`` with CID ``c``:

1. If ``q`` is quarantined, the post is refused: POST_REFUSED, detail 1.
2. If slot ``c[10:0]`` is active or failed, the post is refused:
   POST_REFUSED, detail 2.
3. If the slot is retired, it is unlinked from its old queue's chain and set
   free first. A retired slot is moved out of that state only by the chain
   unit, since no lane commit applies to it.
4. The slot is claimed and appended at the tail of ``q``'s chain.

RETIRE only marks a context retired. The slot stays on its chain until it is
posted again or swept, so retires never wait for the chain unit.

A sweep of queue ``q`` sets ``q``'s quarantined bit in the chain table when the
request is taken, then walks the chain from head to tail. For each slot it
reads the next link and applies ABORT. A slot that was active or failed gives
an ABORT event (detail: the old state), and every slot becomes free, except an
active or failed command into which firmware has written another queue. That
command is left as it is, with no ABORT event, and the emptied chain no longer
holds it. At the end the chain is emptied and SWEEP_DONE is raised. While the
event queue is full the sweep waits. The chain unit holds at most one waiting
sweep request per lane.

Firmware releases a quarantined queue by clearing the quarantined bit in the
lane's queue context and in the chain table word, after SWEEP_DONE.

Events
~~~~~~

==== ================ ========================================================
code name             source and detail
==== ================ ========================================================
1-12 (error codes)    a lane, for a PDU with that error code; cid is the PDU's
                      command ID or 0; detail is the PDU's FLAGS byte
13   ABORT            the sweep; cid from the context; detail: old state
14   SWEEP_DONE       the sweep; cid 0; detail 0
15   POST_REFUSED     the chain unit; cid as posted; detail 1 quarantined,
                      2 slot in use
==== ================ ========================================================

A lane's events leave in PDU order, each only after its PDU's header is kept
(see Quarantine buffer). The lane's event for a fatal PDU leaves
before its sweep request, so it precedes that sweep's ABORT events. The sweep request leaves only
after every earlier commit of the lane has been answered, so no commit of the
lane ever meets an ABORT while firmware keeps to the release rule above (a
queue released before its SWEEP_DONE can take PDUs whose commits meet the
sweep's ABORTs, with the outcomes given under Where requests meet); a
commit that does not apply comes only from a firmware write to the context. Events of
different sources interleave in the event queue's round-robin order.

A DDGST event on a C2HData with SUCCESS set tells the completion engine that
the command is complete and failed.

Lane queue contexts
-------------------

Each lane holds 512 queue contexts of 64 bits.

======== ============== ======================================================
bits     field          meaning
======== ============== ======================================================
[0]      enable         queue in use
[1]      quarantined    set by the lane on a fatal PDU, cleared by firmware
[2]      hdgst_en       header digests in use
[3]      ddgst_en       data digests in use
[6:4]    allowed types  [4] C2HData, [5] R2T, [6] CapsuleResp
[9:8]    alignment      PDO alignment: 0 any, 1 four bytes, 2 eight, 3 sixteen
[63:10]  spare          kept as written
======== ============== ======================================================

A PDU uses its queue's context as read a few cycles after its first beat is
accepted, before its verdict. The order of that read against a firmware write
of the same word is free. The lane sets the quarantined bit with a read-modify-write of the
word when the fatal PDU reaches its verdict.

Quarantine buffer
-----------------

Each lane keeps up to 64 headers of PDUs with an error code, oldest first.
An entry is 32 bytes: PDU bytes 0 to 27 as they stood in the first two beats
(for a 24-byte PDU, bytes 24 to 27 are whatever the second beat carried),
then a verdict word with the code at
[3:0], 1 at [4] for a fatal code, the qid at [13:5], 0 at [15:14] and the
command ID (or 0) at [31:16]. When all 64 entries are in use, further headers
are counted in QBUF_DROPPED and dropped.

A header is kept, or counted as dropped, as its PDU's last beat leaves the
lane towards the DMA, which is after the PDU's verdict. A lane's event for a
PDU with an error code leaves the lane only once that PDU's header is in the
quarantine buffer and counted in LANE_STATUS, or counted in QBUF_DROPPED for
lack of room. Firmware that reads LANE_STATUS when it takes an event
therefore always finds the event's header counted, and its entry can be read
at once. While the lane's ``dma`` ready is held low, the PDU's beats and so
its event wait too. With the DMA ready, an event leaves the lane 7 to 9
cycles after its PDU's final verdict, where release 1.3 let it leave in the
next cycle (the bench's ``ddgst`` run measures it).

Register map
------------

Byte addresses on the AHB. Every register is 32 bits. Bits that the tables do
not name read 0, except bit 7 of a queue context, which is left open.
Counters wrap, and a write of any value clears them.

Fabric side
~~~~~~~~~~~

=========== ======= ====== ==================================================
address     name    access meaning
=========== ======= ====== ==================================================
0x00000     ID      RO     0x50564531
0x00004     STATUS  RO     [0] core side ready, as seen on fab_clk
0x00008     SCRATCH RW     free for firmware; cleared by the fabric reset
=========== ======= ====== ==================================================

Core side
~~~~~~~~~

Until STATUS[0] is 1, every access to the addresses below ends with ERROR.

================================ ================ ====== ==========================================
address                          name             access meaning
================================ ================ ====== ==========================================
0x01000                          TOP_STATUS       RO     [0] ready, [1] chain unit busy,
                                                         also while a sweep waits for the
                                                         event queue, [2] sweep running,
                                                         [15:8] event count
0x01004                          TOP_CONFIG       RO     [7:0] EVQ_DEPTH
0x01008                          POSTS            RW0    posts accepted, refused ones included
0x0100C                          POSTS_REFUSED    RW0    posts refused
0x01010                          ABORTS           RW0    ABORT events raised
0x01014                          SWEEPS           RW0    sweeps finished
0x10000 + 0x4000*L + 8*q + 4*h   QCTX             RW     lane L, queue q, half h of the context
0x11000 + 0x4000*L + 32*e + 4*w  QBUF             RO     lane L, entry e, word w (0 to 7)
0x12000 + 0x4000*L               LANE_STATUS      RO     [0] ready, [7:1] entries in use
0x12004 + 0x4000*L               QBUF_HEAD        RO     [5:0] index of the oldest entry
0x12008 + 0x4000*L               QBUF_POP         WO     frees the oldest entry, if any
0x1200C + 0x4000*L               QBUF_DROPPED     RW0    headers not kept for lack of room
0x12010 + 0x4000*L               PDU_COUNT        RW0    PDUs received, dropped ones included
0x12014 + 0x4000*L               PDU_FORWARDED    RW0    PDUs forwarded
0x12018 + 0x4000*L               PDU_ERRORS       RW0    PDUs with an error code
0x1201C + 0x4000*L               PDU_DROPPED      RW0    PDUs dropped on quarantined queues
0x12020 + 0x4000*L               LOOKUP_MAX       RW0    longest lookup round trip, in cycles
0x20000 + 8*s + 4*h              CCTX             RW     slot s, half h of the command context
0x28000 + 8*q + 4*h              CHAIN            RW     queue q, half h of the chain word
                                                         (h = 1 holds bits [38:32] in [6:0])
================================ ================ ====== ==========================================

RW0 means read, and a write clears. QBUF word w holds entry bytes 4w to
4w+3, byte 4w in [7:0]. The PDU counters count at the PDU's
verdict, and a PDU with a DDGST error counts as both forwarded and an error.
LOOKUP_MAX holds 8 bits and stops at 255. A write of one half changes only that
half. LOOKUP_MAX counts from the cycle in which a lookup request leaves the
lane's output register to the cycle in which the context is in the lane's
response register, both included, so an uncontended lookup reads 5.

Where requests meet
-------------------

============================================ ====================================================
requests                                     outcome
============================================ ====================================================
lookup and a commit of the same slot         the lane merges its own commits in flight, so a
                                             lookup sees the effect of every earlier commit of
                                             its lane, whenever the bank serves them
commits of one lane                          applied in PDU order
commit and ABORT of one slot                 whichever the bank serves first; a commit after
                                             the ABORT does not apply and the PDU is poisoned
RETIRE and a post of the same slot           the post is refused unless the RETIRE applied
                                             first (the transmit engine never posts a CID
                                             before its CQE has left)
post and sweep of one queue                  in arrival order at the chain unit: a post taken
                                             before the sweep request is swept, one after it
                                             is refused
lookup and a chain unit change of one slot   whichever the bank serves first
two requests to one bank in one cycle        round robin among the requesters; each requester's
                                             requests complete in order
firmware and a lane on one queue context     in either order; a PDU uses the word as read in
                                             its first cycle
firmware and a commit on a command context   in either order; each is atomic
firmware and the chain unit on a chain word  in arrival order at the chain unit
QBUF_POP and a new header                    the pop is taken first, so a full buffer
                                             keeps the new header; the count never goes
                                             below 0 or above 64
============================================ ====================================================

Resets
------

=============== ============================ ============================================
reset           minimum low time             what it clears
=============== ============================ ============================================
core_rst_n      16 cycles of core_clk,       every core_clk register; then the command
                with core_clk running        contexts (128 cycles), the chain table
                                             (2,048 cycles) and each lane's queue contexts
                                             (128 cycles) are cleared to 0
fab_rst_n       16 cycles of fab_clk,        every fab_clk register but the bridge's held
                with fab_clk running         address and data
=============== ============================ ============================================

Both reset pins are asynchronous inputs, synchronised inside the block. A
reset takes hold at the first rising edge of its clock after the pin falls and
ends at the second rising edge after the pin rises. A pin reaches its
synchroniser up to 800 ps after it changes, so where it changes less than
800 ps before a rising edge of its clock, each of these edges may come one
edge later. No port accepts a transfer at or after the fourth rising edge of
``core_clk`` after ``core_rst_n`` falls, and beats or posts accepted before
that are lost with the reset.

The core side is ready once the reset has ended and all clearing has ended,
about 2,060 cycles later. Until then ``rxN_ready`` and ``cmd_ready``
are 0, ``dmaN_valid`` and ``evt_valid`` are 0, and core-side AHB accesses end
with ERROR once the fabric side has seen the core side not ready.

During a fabric reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and no
access is taken. An access whose address phase starts at the third rising
edge of ``fab_clk`` after ``fab_rst_n`` rises, or later, is taken normally.

A fabric reset alone leaves the core side running. A core-side access in
flight finishes there and its answer is discarded. The fabric side raises no
new request until it sees the core side idle, so a later access can never be
mixed with the old one.

A core reset alone leaves the fabric side running. A core-side access in
flight waits through the reset and the clearing, and is then carried out
once, as if issued at that time. New core-side accesses end with ERROR from
the time the fabric side sees the core side not ready.

When both resets overlap, a core-side access in flight is dropped.

Contents of the quarantine buffers are not cleared, but every entry is free
after a core reset.
