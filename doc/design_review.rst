Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. A second set of cases was
found later by reading the plan and the requirements. Each row gives the
failing case, its severity, the fix that the specification now carries (or
why there is none) and the bench run, model run or flow run that covers it.
Bench runs are named by their plusargs (``make bench``), model runs by their
model (``make model``).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Slots were freed only from the chain head, so one command that never
       completes (an asynchronous event request) holds every slot retired
       behind it, and all 2,048 are gone in about 1.5 ms.
     - serious
     - Chains are doubly linked through the contexts. A retired slot leaves
       its chain when it is posted again, wherever it stands.
     - bench ``test=chains``; model ``cmd_messages``
   * - DR-2
     - A three-cycle read-modify-write made a second lookup to the same bank
       take six cycles and held a lane to one headers-only PDU per three
       cycles.
     - serious
     - The bank reads, modifies in the same cycle and writes on the next
       edge, so a lookup holds the bank one cycle and a change two.
     - bench ``test=headers`` (same-bank CapsuleResps) and ``test=lookup``
       (two-beat C2HData of one command), figures ``header_pdu_cycles``,
       ``lane_gbps`` and ``lookup_cycles``; model ``cmd_pipeline``
   * - DR-3
     - The CapsuleResp's command ID was taken from bytes 8 and 9, which hold
       CQE DW0 there, so a RETIRE went to the wrong slot.
     - serious
     - The ID's position follows the type: bytes 20 and 21 in a CapsuleResp.
     - bench ``test=cmdcheck`` (DW0 differing from CID)
   * - DR-4
     - A RETIRE left from the header stage before the same command's earlier
       data digest FAIL, which then failed the next command in the slot.
     - serious
     - Both digests are computed on the incoming beats, and every commit
       leaves in PDU order once its verdict and all earlier ones are final.
     - bench ``test=ddgst`` (DMA stalls of 0 and 100 cycles, slot reposted
       at once); model ``cmd_pipeline``
   * - DR-5
     - A RETIRE left speculatively for a PDU that then followed a fatal PDU
       of its queue, so its command was neither completed nor aborted.
     - serious
     - As DR-4. A PDU that follows a fatal PDU of its queue commits nothing,
       and the sweep aborts its command.
     - bench ``test=cmdcheck``; model ``cmd_pipeline``
   * - DR-6
     - The sweep and the chain unit edited one chain unordered, leaving a
       posted command on no chain, and ABORT hit a reused slot of another
       queue.
     - serious
     - The sweep runs inside the chain unit, one job at a time in arrival
       order. ABORT checks the queue.
     - bench ``test=sweep`` (a post in each cycle around a quarantine);
       models ``cmd_messages`` and ``cmd_pipeline``
   * - DR-7
     - A fabric reset during a held access let the next access take the old
       acknowledge, and ERROR responses ended before the core's clearing, so
       a firmware write was overwritten.
     - serious
     - The core takes the data when it sees the request, the held data is
       not reset, the fabric side waits for the core side idle after its
       reset, and the core side reports ready only after clearing.
     - bench ``test=resets`` (a fabric reset in each cycle of a held access,
       then a write; writes during the clear, read back)
   * - DR-8
     - The top's estimate left out the bank controllers' growth and the SRAM
       hold buffers.
     - serious
     - The sizes are recounted per unit at the first synthesis, and the
       planned size is corrected in the plan. ``EVQ_DEPTH`` is set by the
       requirements' rule.
     - synthesis cell count per unit; hold buffer count after the clock tree
   * - DR-9
     - Slot releases went to the completion engine, while the transmit
       engine allocates slots.
     - minor
     - A retire frees the slot for reuse at once, and the CQE leaves after
       the retire, so no release message exists. The contract is in the
       integration notes.
     - bench ``test=workload`` (over 2,048 commands, each CID reused as soon
       as its CQE leaves)
   * - DR-10
     - In a 136 x 84 um lane the 64x256 and a 128x64 stacked left less than
       the kit's 10 um halos.
     - minor
     - Halos of 4 to 5 um, north and south macros staggered along the lane.
     - floorplan check in CI (keep-outs and macro legality)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A data digest error in the first of two C2HData PDUs of a command left
       the offset behind, so the correct second PDU failed the offset check
       and quarantined the whole queue.
     - serious
     - FAIL advances the offset by DATAL, and a failed command still takes
       later data commits. The lane's in-flight merge does the same.
     - bench ``test=ddgst``; model ``cmd_pipeline``
   * - R2-2
     - Queues numbering their commands from 0 collided in one slot, and the
       second post was refused.
     - serious
     - The command port requires wire CIDs whose low 11 bits are unique
       across the port's queues; the transmit engine restores the host's CID.
       No hardware change.
     - interface specification, command post; integration notes
   * - R2-3
     - A read completed by a C2HData with SUCCESS sends no CapsuleResp, so its
       slot was never retired.
     - serious
     - LAST_PDU and SUCCESS are extracted. The PDU's commit also retires the
       command (ADVANCE_RETIRE, or FAIL_RETIRE with a DDGST event), and the
       flags travel in the descriptor.
     - bench ``test=ddgst``
   * - R2-4
     - A C2HData for a retired slot, or with a stale CID[15:11], passed the
       lookup and reached host memory before the poison on its last beat.
     - serious
     - The lookup checks queue, CID[15:11] and an active or failed state.
       A mismatch is a fatal CMD error, so no beat leaves.
     - bench ``test=cmdcheck``
   * - R2-5
     - After a sweep, aborted and failed slots could never be posted again,
       and a failed command got no completion.
     - serious
     - The sweep raises ABORT for every active or failed command and frees
       every slot of the chain.
     - bench ``test=sweep``; model ``cmd_messages``
   * - R2-6
     - One chain unit unlinking every retire reached a quarter of the
       headers-only rate of four lanes.
     - serious
     - RETIRE only marks the context retired through the lane's commit
       port. The slot is unlinked when it is posted again, or freed by a
       sweep.
     - bench ``test=headers`` (four lanes of CapsuleResps), figure
       ``header_pdu_cycles``

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Four lanes of back-to-back CapsuleResps to random distinct slots: the
       banks are busy 37.5% of the time, single lookups or commits wait up
       to about 14 cycles, and a lane with 20 beats, 11 PDUs, 8 verdicts and
       4 lookups in flight fell to 2.125 cycles per PDU. Releasing two beats
       a cycle from the delay line gave nothing, since a cycle without
       ``rx_ready`` is lost for good.
     - serious
     - The lane's in-flight limits are raised to 28 beats, 15 PDUs, 12
       verdicts and 8 lookups, about 4,800 cells a lane.
     - bench ``test=headers``, check of four lanes with random slots
   * - R3-2
     - One lane's headers-only CapsuleResps for slots of one bank (0x010,
       0x020, 0x030 and on, the case of DR-2) need a lookup and a RETIRE
       each. With DR-2's two-cycle change that is three bank cycles per
       two-cycle PDU: 2.375 cycles per PDU over the bench's window, 3.0
       sustained. The macros have no write mask, so a change can't skip its
       read by writing only its own bits.
     - serious
     - Direct commits: a lane commit carries the lane's view of the word
       and the bank's change count of that view, and the bank writes it
       without a read while the count is current and the view is younger
       than 64 cycles (top design, change count). A lookup and a direct
       RETIRE then take the bank's two cycles.
     - bench ``test=headers`` (2.000 cycles per PDU), ``make bench`` with
       the direct-write checker; model ``cmd_pipeline``

Review of the direct commits
----------------------------

The direct commits of R3-2 change the architecture, so they had the same
review before they were built: concrete cases worked by hand through the
proposal, against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - A LINK_NEXT of slot 0x013 is loaded at edge g and writes at g+2. A
       direct ADVANCE of 0x013 waiting since g wins the bank in the write
       cycle, still sees the old count, and at g+3 writes the old next link
       back. A later sweep of the queue never reaches the new tail. The
       same race drops firmware writes and unlink edits.
     - serious
     - The crossbar compares a commit's count with the count as it will
       stand at the grant edge, which includes a change in its write cycle.
       A lookup's count is taken in its read cycle.
     - ``make bench`` with the direct-write checker: with the count taken
       from the register alone, the workload run fails (bank 12, slot
       0x00c) and the checker reports it
   * - D-2
     - After one link edit of a streaming command's slot, every later
       commit of the stream finds a word that differs in its next link from
       the lane's view. If such commits raised the count, bank counts would
       rise every second cycle and every other lane's view of that bank
       would go stale.
     - minor
     - Lane commits never raise the count. A view that takes a mispredicted
       commit's result also takes that commit's older count, so it is
       stale already, and the count only needs the chain unit's and the
       bridge's changes. A stream of one command (no lookups) keeps the
       direct path for 32 to 63 cycles after its lookup and then commits by
       read-modify-write, two bank cycles a two-beat PDU, which keeps the
       lane's rate while nothing else needs the bank.
     - model ``cmd_pipeline``, which passes with lane commits never raising
       the count; bench ``test=headers`` (one-command streams of the
       direct-commit stimulus)
   * - D-3
     - A merged view takes an in-flight entry's count but was aged from the
       PDU's own, younger, lookup. After 256 counted changes the old count
       reads current again, and a direct commit writes a predicted offset
       over a firmware write.
     - minor
     - A view's age is the age of the view whose count it carries. Entries,
       the view of the PDU before and the verdict just before store count
       and age together.
     - bench ``test=headers`` (a C2HData held about 5,650 cycles while 256
       changes are counted). The model has no age; its variant
       ``count_wraps`` shows what a wrap does without one
   * - D-4
     - A direct write that computes its offset in the bank puts a select on
       the offset adder's path to the SRAM's data pins, which had 15.9 ps of
       slack.
     - minor
     - The crossbar computes the direct offset and state from the commit's
       input register beside the arbitration. The bank's write takes them
       through its last multiplexer, and the adder stays on the
       read-modify-write path.
     - sign-off timing of the routed top
   * - D-5
     - The direct-write checker needs names inside the bank controller,
       which the flat netlist does not keep, and sign-off's bench may not
       look inside the design.
     - minor
     - The checker runs in ``make bench`` and ``make bench-four-state`` on
       the RTL only. The sign-off bench and the netlist runs do not have it.
     - listed as a gap in the verification plan

Review of the quarantine covered bit
------------------------------------

Since release 1.0 a lane held each quarantine mark until its write was
issued and every PDU issued up to that edge had been matched. The covered
bit replaces that wait, so it had the same review as the direct commits:
concrete cases worked through the change, and runs of the block's testbench
with cases added for them. Cycle numbers are those of those added runs; the
tests that now cover each case in the sign-off bench are named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q-1
     - Lane 0 takes three headers-only PDUs of an unknown type on queues
       200, 201 and 202 back to back, then a CapsuleResp on each of those
       queues and C2HData PDUs on queue 120. The first two fatal PDUs take
       both marks at cycles 2379 and 2381, and their writes are issued at
       2385 and 2390 with 4 and 5 PDUs still to be matched. The third fatal
       PDU waits in the decision stage for a mark, so the CapsuleResp of
       queue 200 is never matched and neither mark is freed. The third event
       is never raised, nothing more is forwarded, and ``rx_ready`` stays
       low from cycle 2406 to the end of the run, 20,000 cycles later
       (release 1.1 RTL).
     - serious
     - A PDU learns that a mark covers it when it is issued, from the marks
       whose write is not yet issued and a mark taken in the same cycle, or
       when a mark is taken, from a queue of the PDUs issued and not yet
       matched, in issue order, as deep as the verdict limit (12). A covered
       PDU is dropped at its match, and a mark is freed when its write is
       issued. The same burst then drains in 36 cycles, and in 175 cycles
       with 40 PDUs behind it.
     - the bench's ``burst`` test (lane list, after ``sweep``: 48 fatal PDUs
       on their own queues, then mixed rounds with later PDUs of the same
       queues) and ``burst_all_lanes`` (top list), whose lane-stop check
       names the lane that stopped; the sign-off fault that puts the 1.1
       marks back fails both; the lane model ``lane_verdict`` and its
       variant ``marks_wait_for_match``
   * - Q-2
     - Lane 0 with ``evt_ready`` held low until ten DDGST events fill the
       event queue (``EVQ_DEPTH`` 8), its input register for the lane and
       the lane's port register. A fatal PDU on queue 300 is decided at
       cycle 2579 with a commit mark of 10, and its event waits in the
       lane. Then 20 C2HData PDUs on queue 100 commit, and fatal PDUs
       follow on queues 301 and 302. A sweep slot compares 5-bit counts of
       commits answered and events sent with its marks, and takes a
       difference of 16 or more as not yet reached. When ``evt_ready``
       rises at cycle 3229 the event of queue 300 leaves, but by then 20
       commits have been answered past the mark, so the request never
       leaves. Queue 301 holds the second slot and queue 302 waits in the
       decision stage, so no further commit can come and the lane stops
       for good with none of the three sweeps run. With 16, 20 or 31
       commits the lane stops, with 0, 10, 32 or 40 it does not, and the
       release 1.1 RTL stops the same way. With one fatal PDU only, the
       lane runs on but its sweep never starts.
     - serious
     - Made in the same ECO, in ``lane_cmd``, independent of the covered
       bit. Each sweep slot counts down the commits and events still ahead of
       it from its final verdict and holds at zero, so that later commits and
       events cannot move it back. The case above with 16, 20 and 31 commits
       passes on the change.
     - the ``burst`` test's two cases with the fatal PDU's event held in the
       lane while later PDUs commit (a copy with the 1.1 counts fails them,
       and so does the mutant ``events_open[1]`` stuck at 0)
   * - Q-3
     - The error runs send the PDUs that follow a fatal PDU right behind it,
       so they are still waiting to be matched when its mark is taken, and
       no run issues a PDU of the queue between the mark and its write.
       Three altered copies of the covered bit pass all twelve bench runs:
       one without the check at issue, one without its term for a mark
       taken in the same cycle, and one without the second mark's term.
       Each forwards a CapsuleResp that follows a fatal PDU of its queue,
       the fault of DR-5. A copy without the check at the taking of a mark
       fails the errors and cmdcheck runs.
     - serious
     - A bench run that sends a PDU of the fatal PDU's queue 0 to 24 idle
       cycles after it, alone, behind a PDU of another queue in the same
       bank, and ahead of one (75 cases). The three copies fail it with 14,
       136 and 130 failed checks, and the change passes. In those cases a
       PDU of the queue is issued 6 times in the cycle its mark is taken,
       32 times while a mark waits and 8 times in the cycle after the write.
       The engine never issued a write in a cycle with a PDU read of its
       bank, so the check in the cycle of ``quarantine_done`` is never
       needed.
     - the ``burst`` test's round with the PDU of the fatal PDU's queue 0 to
       11 idle cycles behind it; copies without the issue-time compare,
       without its same-cycle term and without the compare at the taking of
       a mark each fail the lane and top lists
   * - Q-4
     - The lane design (Verdict and command client) still says that the
       match stage compares the queue with the marks not yet seen by every
       later PDU, that a mark is kept until every PDU issued up to its
       write has been matched, and that a third fatal PDU waits. The
       issue-order queue and its depth are not described.
     - minor
     - The two paragraphs are rewritten for the covered bit, and the issue
       limits are given as the RTL has them (28 beats, 15 PDUs, 12
       verdicts).
     - done in the lane design notes
   * - Q-5
     - The interface specification has no rule that a lane keeps taking
       beats through fatal PDUs. The stalls of Q-1 and Q-2 therefore break
       nothing that a testbench written from it checks, and the bench has
       no such check.
     - minor
     - A rule in PDU checks, Outcomes. A fatal PDU's verdict waits only for
       room for its event and for one of the lane's two sweep request
       slots, and a request leaves once the PDU's event has left and every
       earlier commit of the lane has been answered. With ``evt_ready`` and
       ``dmaN_ready`` high, a burst of fatal PDUs on distinct queues
       therefore slows a lane to the pace of the sweeps and never stops
       it. In the added runs 12 fatal PDUs with one command on each chain
       drained in 128 cycles.
     - the rule is in the interface specification (Outcomes); the bench's
       lane-stop check ends a run when a lane holds a beat off for 2,000
       cycles with the event port open
   * - Q-6
     - The covered bit adds 140 flops to each lane (twelve 9-bit queue
       numbers, twelve covered and twelve valid bits, two 4-bit pointers)
       and removes 17, so each lane has 123 more scan flops. The chain
       lengths in the integration notes (Scan), the cell counts in the plan
       and the release 1.1 sign-off of the lane no longer describe the RTL.
       The new flops load ``mark_take``, which ends on the final verdict
       logic, and their timing has not been measured.
     - minor
     - The lane is synthesized, laid out and signed off again, then the
       top, and the figures are updated.
     - needs a run: ``make signoff`` and the scan shift check

   * - Q-7
     - Found by the top model (``top_events``), in release 1.1 too. With
       ``evt_ready`` low for about eight cycles and the event queue full, a
       lane's error event for a fatal PDU waits in the queue's input register
       for that lane. The lane counts it as sent, its sweep request leaves,
       the chain unit takes it and runs the sweep, and when room comes the
       round-robin arbiter may serve the chain unit first, so SWEEP_DONE or an
       ABORT of the sweep enters the queue ahead of the error event. The
       interface specification (Events) puts the error event first.
     - moderate
     - Made in the top's ECO: the chain unit takes a lane's sweep request
       only while none of that lane's events waits in its input register of
       the event queue. The model passes with it and fails with the rule of
       1.1 (variant ``sweep_before_lane_event``).
     - the top model and its variant ``sweep_before_lane_event``; the
       ``burst_all_lanes`` test's event-order case on each lane, which fails
       on the 1.1 top (an ABORT ahead of the fatal PDU's event), and the
       sign-off fault that puts the 1.1 top back

These cases held with the covered bit, in the twelve bench runs and the
added runs:

* A core reset in the middle of a burst of six fatal PDUs, alone (seven
  offsets) and with a fabric reset (three offsets), followed by a second
  burst. Every register of the covered bit is reset, or is written before it
  is read, and the queue contexts are cleared after the reset, so no mark
  survives it.
* A firmware write of a queue context while a mark of that queue waits. The
  engine takes no firmware access while a mark waits for its write, so a
  release always lands after the quarantine write, and a write already in
  the engine lands before it. PDUs issued before the release are dropped,
  and PDUs issued after it are checked.
* The issue-order queue at its limit of 12, with a push, a pop and a mark in
  one cycle (burst of 12, 48 cycles full).
* The PDUs dropped are those of release 1.1 wherever release 1.1 does not
  stall: the 75 cases of Q-3, bursts of two and the twelve bench runs pass on
  both against the same reference model.
* The four-state reset check of the lane (``make xcheck-pve_lane``) passes.

Review of the kept headers
--------------------------

Release 1.4 holds a lane's event for a PDU with an error code until the
PDU's header is in the quarantine buffer and counted, or counted as dropped
(interface specification, Quarantine buffer). The RTL change is the ECO
patch ``eco/kept_header.patch``. In ``lane_cmd`` the head of the event FIFO
waits while every queued event's header is still on its way, which the
count of kept headers of events not yet sent (``headers_kept``) decides. The hold is a new
wait in the lane, so each case in which it could stop a lane or the block
was worked through the patch cycle by cycle, as for the earlier changes.
For the last column, the thirteen runs of ``make bench`` (seed 11) were also
run on the 1.3 RTL and on a copy of it with the patch applied, both without
the lane checkers (``tb/pve_lane_checks.sv`` left out of the file list,
since its rule for the request queues does not yet know the wait). All
twenty-six runs passed. These are called the patched runs below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K-1
     - Release 1.3 order. Lane 0's ``dma`` ready is low when a headers-only
       PDU on queue 7 fails its HLEN check. The event is loaded into the
       port register in the cycle after the final verdict and taken by the
       top while the PDU's last beat is still in the delay line. Firmware
       that reads LANE_STATUS on that event does not find the header
       counted, and reads an older entry or none.
     - serious
     - The patch. ``headers_kept`` rises with each header that ``lane_qbuf``
       stores or drops (``kept``) and falls with each event sent, both taken
       a cycle late through registers and added back. The FIFO's head is
       not loaded into the port register (``event_wait`` on the queue's
       ``hold``) while the count is no more than the register's own event.
       Headers are counted in PDU order, so the kept ones belong to the
       oldest events.
     - model ``lane_verdict`` and ``lane_verdict_wide``, check that every
       event offered on the event port has its header counted, which the
       variants ``event_at_verdict`` and ``event_at_verdict_wide`` break in
       three cycles; the kept-header case of the ``ddgst`` run
   * - K-2
     - Event FIFO full while its head waits behind a stalled DMA. The DMA
       holds lane 0's ready low and four PDUs with error codes reach their
       verdicts. Each push enters the FIFO, since with no kept header
       ahead of it the head waits. At four, ``event_full``
       is high and the fifth such PDU holds the decision stage, and the
       PDUs behind it wait. The four are older and their final tokens are
       in the final FIFO, so their last beats need only the DMA (a DDGST
       PDU also needs its own commit's answer, which waits for nothing in
       the lane). When the first one's last beat leaves the delay line,
       once the DMA has taken the beats ahead of it, ``kept`` is high, the
       count falls to 3 at that edge, the head enters the port register in
       the next cycle and the fifth verdict follows a cycle later.
     - none, waits on the DMA
     - None needed. The wait is stated in the interface specification
       (Outcomes).
     - model ``lane_verdict``, cover "event queue full while its head waits
       for a header behind the DMA", no deadlock; patched runs,
       ``test=sweep+burst`` (round with 20% DMA and 40% event stalls); the
       kept-header case of the bench
   * - K-3
     - Fatal verdict waiting for room for its event. The fatal PDU of K-2
       holds the decision stage, and it also needs a mark and a sweep
       request slot. Nothing that makes room waits for it. The headers
       ahead need the DMA, the events ahead need the port, the sweep
       requests ahead wait for their own events (K-4) and the marks are
       freed by the engine's writes. Once the verdict credit is used up the
       rx stream stops, as in release 1.3 with the event port held.
     - none, waits on the DMA or the event port
     - None needed.
     - model ``lane_verdict``, cover "fatal verdict waits for room for its
       event behind a header", no deadlock; the kept-header case of the
       bench
   * - K-4
     - Sweep request waiting for its event. A request counts down the
       events ahead of it, its own included, and its own event now waits
       for its header, so the request waits for the DMA. With both request
       slots waiting, a third fatal PDU holds the decision stage
       (``sweep_full``). The headers need only the DMA and the answers of
       earlier commits, none of which waits for a slot or the chain unit.
       A sweep now starts a few cycles later than in release 1.3, and
       later still while the DMA stalls, so a post to the queue is swept
       rather than refused over a few more cycles. Both outcomes are
       allowed.
     - none, waits on the DMA
     - None needed. Once its event has left, a request never waits for a
       commit, since the earlier commits' last beats left first (Protocol
       model check, What the checks found).
     - model ``lane_verdict``, cover "sweep request waits for an event
       whose header is on its way" and the check that a request whose event
       has left waits for no commit; patched runs, ``test=sweep+burst``
       (posts around a quarantine refused from offset 15, against 12 on
       1.3, none both swept and refused)
   * - K-5
     - Event port held. The top holds ``ev_ready`` low while its input
       register waits for a full event queue. The event in the port
       register stays, and the headers behind it are still counted as
       their last beats leave, since ``lane_qbuf`` never waits for the
       port. Once the four FIFO entries are used the fifth verdict with an
       error code waits, as in release 1.3. The head leaves once its header
       is counted and the port is free, and neither waits for the lane.
     - none, waits on the event port
     - None needed.
     - model ``lane_verdict``, covers "event port held while the next event
       waits for its header" and "event port held with the next event's
       header counted"; top model ``top_events``; patched runs,
       ``test=sweep+burst`` (held event port and slow event port cases) and
       ``test=queues`` (event queue full through a long sweep); the
       kept-header case of the bench
   * - K-6
     - Quarantine buffer full with a pop in the same cycle. Lane 3 has 64
       headers kept and firmware pops one in the cycle in which a DDGST
       PDU's last beat leaves. The pop is taken first, so ``used_after_pop``
       is 63, the header is written and ``used`` stays 64. Without the pop
       the header is counted in QBUF_DROPPED. ``kept`` is ``store`` in both
       cases, so the count falls either way. The buffer never holds a beat
       back.
     - none
     - None needed.
     - ``test=ddgst``, full-buffer case: five pops of lane 0's full buffer,
       each against a DDGST PDU one core cycle later. With the lane
       checkers bound, the pop met the header write in one cycle once, and
       that header was kept in the popped entry with 64 entries in use and
       QBUF_DROPPED unchanged. The two tries before it were counted as
       dropped and the two after it kept. The planted fault that decides
       full before the pop fails it on ``qbuf_count``. At the ports alone a
       drop in the cycle of the pop looks like a late pop, so sign-off's
       bench and a netlist do not see that fault. The model leaves the
       buffer's occupancy out.
   * - K-7
     - Core reset in the middle. The lane's reset is one registered copy of
       ``core_rst_n``, so ``headers_kept``, the event FIFO's count and
       valid register, the delay line, the final FIFO and the ring's
       ``used`` are all cleared at the same edge. No event is left waiting
       for a header that is gone, and a header stored in the reset cycle
       itself is overridden by the count's reset. The two flags that take
       the kept header and the sent event a cycle late have no reset, and
       their sources are low all through a reset. After the reset the count
       is 0 with the FIFO empty, as in an idle lane.
     - none
     - None needed.
     - reasoning; patched runs, ``test=resets`` (two core resets in
       mid-traffic, each followed by a DISABLED PDU whose event and sweep
       must come); the last case of ``test=resets``: a reset while a DDGST
       PDU's event waits for its header behind ``dma0_ready`` and an event
       with its header counted waits for ``evt_ready``. The lane checkers
       saw one event waiting at the reset. No event of the PDUs before it
       came out, LANE_STATUS, QBUF_HEAD and QBUF_DROPPED read 0, and the
       next DDGST event waited for its header. The planted fault that keeps
       the count of kept headers through the reset fails it on
       ``event_header``, and at the ports too. The model has no reset.
   * - K-8
     - Rates. Headers-only PDUs that pass raise no events, so
       no header is kept and nothing waits. A burst of fatal PDUs
       is paced by the chain unit's sweeps, and the hold only moves each
       sweep request later by the cycles from its verdict to its header.
       Every event now passes through the FIFO, since the head waits
       whenever the FIFO is empty, which costs a cycle per event and no
       rate.
     - none
     - None needed.
     - patched runs, ``test=workload``, ``test=headers``,
       ``test=sweep+burst`` and ``test=sweep+burst_all_lanes`` (table
       below)
   * - K-9
     - A placement DMA that held ``dmaN_ready`` low until it saw an event
       of the same lane would now wait for ever, since that event waits for
       the lane's beats. In release 1.3 no event waited for the DMA.
     - minor
     - The integration notes' contract with the placement DMA now says that
       its ready must not wait for the lane's events. The interface
       specification (Quarantine buffer) states the wait.
     - none, outside the block

The rates of K-8, from the patched runs and the same runs on the 1.3 RTL:

=============== ============================================ ======== ========
run             figure                                       1.3      1.4
=============== ============================================ ======== ========
workload        ``header_pdu_cycles``                        2.000    2.000
workload        ``lane_gbps``                                140.81   140.81
headers         cycles a headers-only PDU, four lanes to     2.000    2.000
                random slots
burst           48 fatal PDUs to their SWEEP_DONE, cycles    256      261
burst           24 fatal PDUs among good ones, cycles to     420      423
                settle
burst           the same through DMA and event stalls        433      410
burst           the same, one at a time with a later PDU of  1,320    1,358
                its queue
burst_all_lanes 12 fatal PDUs a lane among good ones, cycles 21,000   20,796
                to release, first round
burst_all_lanes the same, second round                       22,613   22,532
burst_all_lanes the same, spaced out                         23,240   23,588
burst_all_lanes slowest lane after the bursts, Gb/s          140.81   140.81
burst           longest beat held off with the event port    14       16
                open, cycles
=============== ============================================ ======== ========

The burst figures differ in both directions because the stimulus follows the
lane's timing, and they stay within 3%.
