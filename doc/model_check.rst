Model check of the command contexts
===================================

The command contexts are the one piece of shared state whose ordering rules
decide whether a command ends exactly once. Four lanes look them up early and
commit to them late, the chain unit claims, links and aborts them, and the
bank controllers serialise all of it with a two-cycle read-modify-write. We
model-checked these rules before the RTL was written, with two small Murphi
models run by rumur:

- ``model/murphi/cmd_messages.m`` is the message level. Every lookup, commit,
  claim, link edit and abort is one atomic bank access, and every component
  acts in any order. It checks the chains, the posts and the sweep.
- ``model/murphi/cmd_pipeline.m`` is the same protocol cycle by cycle: the
  lane's speculative lookups and in-order commits with the merge of its own
  commits in flight, bank arbitration with the two-cycle change, the chain
  unit and the sweep.

Both are run by ``make model``, which is not part of CI. ``make
model-variants`` breaks one rule at a time and expects each model to give a
counterexample.

What is checked
---------------

Both models check the same four kinds of property. Every check is an
assertion in the model, so a failure stops the run with a trace.

========== =================================================================
kind       checks
========== =================================================================
ownership  with the chain unit idle, every active, failed or retired slot
           is on exactly its own queue's chain, a free slot is on none, the
           prev links match the next links and every chain reaches its tail;
           a link edit, ABORT or CLAIM never finds a slot in a state it does
           not expect
data       a data commit always finds the expected offset equal to its PDU's
           DATAO, every commit that a lane sends applies, and (pipeline) the
           merged view of a lookup equals the word that the lane's earlier
           commits will leave, in validity, offset and state
order      each posted command ends exactly once, retired by its lane or
           aborted by the sweep with exactly one ABORT event; SWEEP_DONE
           comes after the ABORT events and leaves no command of its queue
           open, and no command is open on a swept queue; no ABORT event
           names a command that was not aborted
deadlock   the environment may stop in any state, and the block must then
           drain to idle; a state with pending work and no change is reported
           (rumur's stuttering check)
========== =================================================================

A PDU that the controller sent correctly must never be judged fatal, and a
PDU with a header digest error, a repeated DATAO or a retired command must
be. Cover statements make sure that each case the review asked about is
reached (the results below list them).

The environment follows the contracts of the interface specification. The
transmit engine posts a slot only after the CQE of its last command has left
the lane or its ABORT or POST_REFUSED event was raised, and the controller
sends PDUs of a command only once its post has taken effect. A wire CID that
is posted again while a late PDU naming it is still in the lane cannot be told
apart from the new command, so such a PDU is allowed to be taken as the new
command's.

Message model
-------------

Two lanes, one queue each, three slots (so a retired slot can sit in the middle
of a chain), one CID value per slot, an event queue of one entry and data
offsets 0 and 1. Each lane handles one PDU at a time: lookup, verdict, commit,
then its events and sweep request. The controller sends C2HData with and
without a data digest error, C2HData with SUCCESS and a digest error
(FAIL_RETIRE), CapsuleResp, PDUs with a header digest error and PDUs naming a
command of the other queue. Firmware releases a queue after its SWEEP_DONE.
Slots and queues are scalarsets, so rumur reduces by symmetry.

The model leaves out the following, each because it multiplied the states and
the case is covered elsewhere:

- pipelining in the lane (the pipeline model has it);
- posts of a slot still in use (over 45 million states after five minutes);
  their refusal reads the state once and races nothing, and the bench covers it;
- PDUs naming a free slot or a stale CID[15:11] (four times the states); the
  pipeline model sends PDUs for retired commands;
- more than one data PDU per command, and ADVANCE_RETIRE;
- firmware writes to contexts and chain words; the release clears both
  quarantined bits at once;
- event contents and their drain: events are counted, and the transmit engine
  learns of an ABORT or POST_REFUSED when it is raised, which only allows
  more behaviour;
- the return path of bank answers, folded into the bank access, because the
  requester does nothing else while it waits.

Pipeline model
--------------

Two lanes, one queue each, two slots in two banks (bank = slot[0]), a window
of two PDUs per lane, data offsets 0 to 2 (two data PDUs per command) and an
event queue of one entry. One step is one clock cycle:

1. Answers granted in the last cycle come back, lookups before acknowledges.
   A returning lookup takes the offset and state from the newest earlier
   entry of its slot, else from the word it read.
2. Each bank that is not busy grants one waiting requester: a lane's lookup
   port (one cycle), its commit port (two cycles) or the chain unit (one cycle
   for a read, two for a change). Requests of one port are served in order.
3. The oldest resolved PDU of each lane takes its turn: commit, drop, or
   quarantine with an error event and a sweep request that leaves once every
   earlier commit of the lane has answered.
4. The event queue takes one event, the chain unit takes a post or sweep in
   arrival order, and the environment does at most one thing: a PDU arrives,
   a post arrives, or the completion engine takes an event.

Lane 0 receives every kind of PDU: C2HData with and without a data digest
error, CapsuleResp, R2T, a header digest error, a C2HData repeating the last
DATAO, and a CapsuleResp repeated after its command was retired. Lane 1
receives CapsuleResps and header digest errors, so that it competes for the
banks and quarantines its queue.

The model leaves out the following:

- a third slot. With three slots the run had not finished after 25 minutes
  (82 million states), and with both slots in one bank it passed 29 million
  states in ten minutes. So two slots of one bank never contend, and the
  unlink from the middle of a chain is checked only by the message model.
- the real latencies. A request can be granted one cycle after it leaves and
  its answer returns one cycle after the grant, where the plan has five
  cycles. Lookup data and commit acknowledges return with equal latency.
- round robin. Any waiting requester may win a bank, which includes every
  round-robin order; the chain unit is first into the event queue.
- two PDUs arriving in one cycle, or a PDU and a post together.
- the data digest verdict arriving after the lookup of the next PDU returns
  (see the decisions below).
- several queues on one lane, firmware release, and firmware accesses.

Results
-------

Both models pass. The figures below were made on this machine (15 cores)
with rumur 2025.02.02 and gcc 12.4, on 4 threads, by
``make -f model/murphi/model.mk BUILD=build model``, the target that ``make
model`` runs. Generating and compiling both verifiers takes about 25 s more.

============== ========== ============ ======= ============================
model          states     rules fired  time    deadlock
============== ========== ============ ======= ============================
cmd_messages   8,505,220  31,150,710   49 s    none
cmd_pipeline   3,995,709   6,730,375   105 s   none
============== ========== ============ ======= ============================

Every cover is hit:

============== =============================================================
model          covers
============== =============================================================
cmd_messages   retired slot claimed again; retired slot unlinked from the
               middle of a chain; sweep frees a retired slot; post to a
               quarantined queue refused; queue released after its sweep;
               sweep waits on a full event queue; two sweep requests wait
cmd_pipeline   lookup merged with a commit in flight; CapsuleResp right
               behind a data digest error of its command; lookup merged with
               an R2T; post taken after the lane quarantined its queue; post
               taken ahead of a waiting sweep of its queue; post refused after
               the sweep was taken; valid CapsuleResp behind a fatal PDU is
               dropped; correct data after a data digest error is taken;
               lookup and commit of one lane wait for one bank; chain unit and
               a lane wait for one bank; sweep waits on a full event queue
============== =============================================================

``make model-variants`` breaks one rule in a copy under ``build/model`` and
expects its counterexample (all five fail as expected, about 70 s in all):

=========================== ============== ===================================== ============
variant                     model          counterexample                        states
=========================== ============== ===================================== ============
CLAIM only on a free slot   cmd_messages   CLAIM of a slot in use                1,372
post ignores quarantine     cmd_messages   no open command on a swept queue      12,659
no merge of commits         cmd_pipeline   lookup sees the wrong expected offset 12,023
sweep before commits answer cmd_pipeline   commit of a valid lookup did not      680,865
                                           apply
CLAIM only on a free slot   cmd_pipeline   CLAIM of a slot in use                10,599
=========================== ============== ===================================== ============

What the checks found
---------------------

CLAIM must accept a retired slot
  The command-context rules let CLAIM apply only to a free slot, while a post
  of a retired slot unlinks it and then claims it. Link edits change only
  next and prev, so the slot is still retired when CLAIM reaches it, and the
  first reuse of any CID after its CapsuleResp fails. The shortest trace (the
  rule as first written, message model)::

    post     q1 slot 1                 READ: free; CLAIM: slot 1 active on q1
    lane 1   CapsuleResp slot 1        LOOKUP valid; RETIRE: slot 1 retired
    post     q1 slot 1                 READ: retired, only slot of q1, chain emptied
                                       CLAIM: slot 1 is retired -> not applied

  The rule now reads: CLAIM applies when the slot is free or retired. This is
  safe, because a lane's commit never applies to a retired slot, so only the
  chain unit moves a slot out of the retired state, one job at a time. The
  interface specification's table of operations must say the same.

The sweep request must wait for every earlier commit
  With the sweep request leaving at the fatal verdict, a commit of an earlier
  PDU that was still waiting for its bank met the ABORT (pipeline model)::

    lane 0   C2HData slot 0 DATAO 1    lookup valid, commit ADVANCE waits for bank 0
    lane 0   next PDU, header digest   fatal, queue 0 quarantined, sweep request
    sweep    ABORT slot 0              slot 0 free, ABORT event
    bank 0   ADVANCE slot 0            not applied: data forwarded, command aborted

  With the rule in place no commit that a lane sends ever fails to apply. So
  the row of the interface specification that lets a commit and an ABORT of
  one slot meet in either order can only come from firmware.

A lookup needs the merge with the lane's commits in flight
  Without the merge, the second of two back-to-back C2HData of one command
  reads the offset before the first commit lands and quarantines a healthy
  queue (pipeline model)::

    lane 0   C2HData slot 1 DATAO 0    lookup reads offset 0
    lane 0   C2HData slot 1 DATAO 1    lookup reads offset 0, first commit not landed
    lane 0   first PDU's turn          ADVANCE waits for bank 1
    lane 0   second lookup returns     expects 0 without the merge (1 with it)
             the correct second PDU is fatal and queue 0 is quarantined

  The same run with the merge passes, including the case of a data digest
  error followed at once by the command's CapsuleResp, which sees the state
  failed and retires the command.

A lookup behind a fatal PDU can read a slot that the sweep has freed
  The sweep request waits for commits, not for lookups. A PDU behind a fatal
  PDU of its queue whose lookup lost the bank for a few cycles read the slot
  after the ABORT. Merged with the fatal PDU's entry it looks active. This is
  harmless, because the lane drops that PDU by the queue's state at its turn,
  never by its lookup. The model keeps the queue field of an aborted slot, as
  the RTL does.

A late CapsuleResp is fatal through the merge
  A CapsuleResp repeated right after the first one sees the state retired
  from the first one's entry, even when its lookup read the slot before the
  RETIRE landed. When the slot had been posted again before the late PDU's
  lookup, the held entry still made the lane see the old command, which is
  the right verdict.

The wait for earlier lookups is only a margin
  An entry lives until its commit has answered and every lookup issued
  before that answer has returned. We ran the pipeline model once without
  the second half (3,419,483 states, no failed check). Lookup data and commit
  answers return with the same latency there, so a lookup that read the old
  word always returns before the answer. One difference is the late
  CapsuleResp above, which is then taken as the new command's, and the R2T
  cover is no longer hit. The wait is needed if the answer path is ever made
  shorter than the read-data path, so we keep it.

What had to be decided
----------------------

These choices are in the models and must be in the RTL:

- CLAIM applies to a free or a retired slot (above).
- A PDU that sends no commit (an R2T, a fatal or a dropped PDU) still gets
  an entry when its lookup returns, holding its view unchanged. The entry
  ends at the PDU's turn in commit order, as if its commit had answered then,
  with the same wait for lookups issued before it. The rule as written ends an
  entry only when its commit answers, which such a PDU never does.
- The merge takes offset and state from the newest earlier entry of the
  slot, and the queue and CID from the word read. An ADVANCE leaves a failed
  command failed.
- A data digest verdict must be final before the lookup of the next PDU of
  the lane returns, or the entry of that PDU must be updated when it becomes
  final. The pipeline model assumes the first; the descriptor flag
  "command already failed" depends on it.
- Whether a PDU is dropped behind a fatal PDU of its queue is decided at its
  turn, from the lane's quarantined bit, not from its lookup.
- The lane's error event enters the event queue before its sweep request
  leaves, so it comes before the sweep's ABORT events.
- The chain unit takes posts and sweep requests in arrival order. A post
  that arrives while no sweep request waits goes first and is swept, one
  that arrives later is refused.
- When a post unlinks a retired slot from its own queue, the append reads
  the queue's head and tail as they stand after the unlink. A copy read at
  the start of the post would append behind the slot itself. We did not run
  a variant for this.
- ABORT changes only the state, and returns the whole old word, so the
  sweep reads the next link from the ABORT's answer.

Bench cases
-----------

Each counterexample and interleaving above should be run by the top-level
testbench. The scoreboard checks, in every case, that each command ends
exactly once and that no event names a command that never existed.

``repost_retired``
  Post A on queue 0, retire it by a CapsuleResp, and post the same CID at
  once, once to queue 0 and once to queue 1. Repeat with A at the head, in
  the middle and at the tail of a chain of three. Every post is accepted and
  the chains read back through the registers are intact.

``data_back_to_back``
  Two C2HData of one command, DATAO 0 and DATAL, the second header right
  behind the first, with the other lanes loading the same bank. Both pass
  unpoisoned, the expected offset ends at the sum, and no error is raised.

``data_repeated_offset``
  A C2HData followed at once by a copy with the same DATAO. The copy is a
  fatal OFFSET error and the queue is swept.

``ddgst_then_resp``
  A C2HData with a bad DDGST followed at once by its CapsuleResp, with DMA
  stalls of 0 and 100 cycles and the slot posted again as soon as allowed.
  The CapsuleResp carries flag 2 (command already failed), the command is
  retired, and only that command fails.

``ddgst_then_data``
  A C2HData with a bad DDGST, then the command's next C2HData with a correct
  digest and the advanced DATAO. The second PDU passes, only the first is
  poisoned, and the queue is not quarantined.

``r2t_between_data``
  An R2T between two C2HData of one command, all back to back. Nothing is
  committed for the R2T and the second C2HData passes.

``resp_repeated``
  A CapsuleResp followed at once by a copy of it. The first retires the
  command, the copy is a fatal CMD error.

``fatal_then_resp``
  A PDU with a bad header digest followed at once by a valid CapsuleResp of
  another command of the same queue. The CapsuleResp commits nothing and
  leaves nothing, and its command gets one ABORT event.

``fatal_behind_commit``
  A C2HData whose commit is held back by bank contention, followed at once
  by a fatal PDU of the same queue. The C2HData's commit applies before the
  sweep's ABORT of that command, and the PDU is not poisoned.

``lookup_behind_fatal``
  A fatal PDU followed by PDUs of the same queue whose lookups are delayed by
  traffic on their bank until after the sweep has freed their slots. They are
  dropped and counted, and nothing is committed.

``post_around_quarantine``
  Post a command to queue q in each cycle from 10 cycles before to 10 cycles
  after the header of q's fatal PDU. Each post is either swept (one ABORT
  event) or refused (POST_REFUSED), never both and never neither.

``sweep_event_queue_full``
  Hold ``evt_ready`` low through the sweep of a chain longer than
  ``EVQ_DEPTH``, with lanes raising events meanwhile. The sweep waits, no
  event is lost, and SWEEP_DONE comes after the queue's ABORT events.

``two_sweeps``
  Fatal PDUs on two lanes a cycle apart, and a post to each queue between
  them. Both sweeps run in arrival order and both finish.

``release_and_reuse``
  After SWEEP_DONE firmware releases the queue. Posts to it are then
  accepted, including CIDs whose slots the sweep freed, and their PDUs pass.
