Protocol model check
====================

The command contexts are the one piece of shared state whose ordering rules
decide whether a command ends exactly once. Four lanes look them up early and
commit to them late, the chain unit claims, links and aborts them, and the
bank controllers serialise all of it. A change of the chain unit or firmware
is a two-cycle read-modify-write. A lane commit is written in one cycle
without a read (a direct commit) when the bank can tell that the lane's view
of the word is still exact, and is a read-modify-write otherwise. The path of
a fatal PDU is the other place where units hand work to each other and wait:
the lane's quarantine marks, its decision stage, the read-modify-write engine
of the queue context table, the sweep requests, the delay line's exit where
the PDU's header is kept, and the top's chain unit and event queue. We
model-checked both with small Murphi models run by rumur:

- ``model/murphi/cmd_messages.m`` is the message level. Every lookup, commit,
  claim, link edit and abort is one atomic bank access, and every component
  acts in any order. It checks the chains, the posts and the sweep.
- ``model/murphi/cmd_pipeline.m`` is the same protocol cycle by cycle: the
  lane's speculative lookups and in-order commits with the merge of its own
  commits in flight, lookups skipped behind a PDU of the same command, bank
  arbitration, direct commits and the banks' change counts, the chain unit,
  the sweep and one firmware write.
- ``model/murphi/lane_verdict.m`` is one lane's path of a fatal PDU, cycle by
  cycle: the issue credit, the match and decision stages, the two quarantine
  marks, the issue-order FIFO with its covered bits, the queue context
  engine shared with firmware, the commit and event ports, the two sweep
  request slots, and the delay line's exit towards the DMA, where the
  header of a fatal PDU is counted before its event may leave.
- ``model/murphi/top_events.m`` is the top's side of the same path, cycle by
  cycle: the event queue at ``EVQ_DEPTH`` 8 with its input registers and
  round-robin arbiter, the chain unit with the sweep and its event register,
  and the sweep request registers, fed by lanes that keep their port
  contract.

``make model`` runs every model, the pipeline, lane and top models in two
configurations each, and is not part of CI. ``make model-variants`` breaks
one rule at a time and expects each model to give a counterexample. One of
them is the quarantine mark rule of release 1.1, which deadlocks, and
another is the event order of release 1.3, which lets an event leave before
its header is counted.

What is checked
---------------

The two command-context models check the same four kinds of property. Every
check is an assertion in the model, so a failure stops the run with a trace.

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
           commits will leave, in validity, offset and state; on every
           direct write the word that the lane assumed equals the bank's
           word in every field, and passes the commit's condition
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
be. Cover statements make sure that each case the reviews asked about is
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

Every bank access is atomic in this model, so it has no direct commits. A
direct commit has the outcome of a read-modify-write whenever the pipeline
model's direct-write check holds.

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
of two PDUs per lane and an event queue of one entry. One step is one clock
cycle:

1. Answers granted in the last cycle come back, lookups before acknowledges.
   A returning lookup takes the offset and state from the newest earlier
   entry of its slot, else from the word it read. A PDU that skipped its
   lookup takes the view of the PDU before as soon as that one has its own.
2. Each bank that is not busy grants one waiting requester: a lane's lookup
   port (one cycle), its commit port (one cycle direct, two otherwise), the
   chain unit (one cycle for a read, two for a change) or the bridge (two).
   Requests of one port are served in order.
3. The oldest resolved PDU of each lane takes its turn: commit, drop, or
   quarantine with an error event and a sweep request that leaves once every
   earlier commit of the lane has answered.
4. The event queue takes one event, the chain unit takes a post or sweep in
   arrival order, and the environment does at most one thing: a PDU arrives
   (with a lookup, or skipping it behind a PDU of the same command), a post
   arrives, the completion engine takes an event, or firmware writes a
   context.

Direct commits
~~~~~~~~~~~~~~

Each bank keeps a change count, and a lookup takes the count with the word in
the cycle of its read. The lane's view carries a count as follows:

- a view from the PDU's own lookup takes that lookup's count;
- a view merged with an earlier entry of the slot takes the entry's count;
- a PDU that skipped its lookup takes the count of the PDU before.

Queue and links come from the PDU's own lookup, or from the PDU before when
the lookup was skipped, and offset and state from the merge as before. Every
commit carries the word it assumes, built from its view. The bank writes the
commit in one cycle on the assumed word when the lane asks for the direct path
and the view's count is the bank's, and otherwise reads, modifies and writes
the word as it stands. The count rises in every CLAIM, LINK_NEXT, LINK_PREV
and ABORT, applied or not, and in every firmware write. Lane commits never
raise it, as in the RTL. The proposal also raised it in a read-modify-write
commit whose read word differs from its assumed word; the findings below show
why that rule can go, and the model no longer has it. A direct commit whose
assumed word fails the commit's condition is an assertion failure, since the
lane checks the same fields before it commits.

The model keeps, for each view, only whether its bank's count has risen since
the view's read. That is what the bank compares as long as the count does not
wrap. Wrapping is left to the age limit, which is derived below and not
modelled, and the variant ``count_wraps`` shows what a wrap does. A lane
commit may ask for the direct path or not at any age, which includes every
age rule.

Firmware writes the half of a context that holds the offset once per run, to
a command of queue 0 while lane 0 holds a PDU of that slot. The write holds
its bank two cycles, raises the count and moves the offset to another value.
From then on the offset checks of that command and the check of its views
are not made, because the controller's DATAO no longer follows the context.
The direct-write check still is.

The assumed word is compared field by field (queue, state, offset, next and
prev; the model has one CID per slot and no CID[15:11]). A field that the
model leaves undefined compares equal only to an undefined one, and the model
undefines a field only in a change that raises the count. For the same reason
it keeps the link that points out of a chain after an unlink: nothing writes
that word, and a later direct write carries the old bits back.

Configurations
~~~~~~~~~~~~~~

With direct commits and fatal PDUs together, the pipeline model was stopped
at five minutes on 3 threads with 8.9 million states (with firmware writes
allowed at any time), and with direct commits and two data PDUs per command
at 8.1 million.
So ``make model`` runs it in two configurations, the second derived from the
first by three constants:

================== ===================== ============================= ============
run                direct commits        PDU kinds (lane 0; lane 1)    data PDUs
                                                                       per command
================== ===================== ============================= ============
cmd_pipeline       asked for or not,     C2HData with and without a    one
                   one firmware write    data digest error,
                                         CapsuleResp, R2T;
                                         CapsuleResp
cmd_pipeline_slow  never, no firmware    the same, and a header        two
                                         digest error, a repeated
                                         DATAO and a late
                                         CapsuleResp; CapsuleResp
                                         and header digest error
================== ===================== ============================= ============

The direct configuration leaves out fatal PDUs. A fatal PDU stops every later
commit of its queue, and the sweep waits for the earlier ones, so no direct
commit can meet a sweep. Firmware can still make a data PDU fatal there (an
OFFSET error), and the sweep then runs. The slow configuration keeps no links
in its views, and covers of the path that the other configuration does not
take hold trivially in each.

Age limit
~~~~~~~~~

The count must not come round to a view's value while the view can still be
used. In the RTL the count has 8 bits and rises at most once every two cycles
in a bank, because each change that raises it holds the bank for a read and a
write, and lane commits never raise it (see the findings below). A wrap
therefore takes at least 512 cycles. A commit asks for the direct path only
while its view is younger than 64 cycles when it enters the lane's commit
queue, counted from the arrival of the anchoring lookup response, which is two
cycles after the read. It then waits behind at most four earlier commits of
the lane (three in the queue and one in the port register), and each commit
waits at most 22 cycles for its bank: 18 for the nine other requesters of the
bank at two cycles each, one for a change already in its write cycle, one in
which the lane holds it back for its own lookup of the same bank, and two to
the bank's command register. From the read to the direct write that is at
most 2 + 63 + 110 = 175 cycles, about a third of 512. The age must travel
with the count: a merged view takes the entry's age, and a skipped lookup the
age of the PDU before.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- a third slot. Before it had direct commits, the model with three slots had
  not finished after 25 minutes (82 million states, 4 threads), and with both
  slots in one bank it passed 29 million states in ten minutes. So two slots of one bank never contend, the unlink
  from the middle of a chain is checked only by the message model, and a
  bank's count covers one word. A change of another word in the bank only
  makes more views stale.
- the real latencies. A request can be granted one cycle after it leaves and
  its answer returns one cycle after the grant, where the plan has five
  cycles. Lookup data and commit acknowledges return with equal latency. A
  change is written and counted at its grant, so a commit granted in a
  change's write cycle cannot occur here.
- round robin. Any waiting requester may win a bank, which includes every
  round-robin order; the chain unit is first into the event queue.
- the count's width and the age limit (above).
- two PDUs arriving in one cycle, or a PDU and a post together.
- the data digest verdict arriving after the lookup of the next PDU returns
  (see the decisions below).
- several queues on one lane, firmware release, more than one firmware
  write, and firmware writes of other fields and of chain words.
- in the direct configuration, fatal PDUs and a second data PDU per command;
  in the slow configuration, direct commits and firmware.

Quarantine marks and the verdict pipeline
-----------------------------------------

A fatal PDU's final verdict takes a quarantine mark, an error event and a
sweep request slot. The mark stands in for the queue's quarantined bit until
the read-modify-write engine in ``lane_qctx`` has issued the bit's write.
A PDU issued after that cycle reads the bit with its queue word, and one
issued earlier must learn of the mark another way. In release 1.1 a mark was
held until its write was issued and every PDU issued up to that cycle had
been matched, and a matched PDU of the mark's queue was dropped. In release
1.2 each PDU issued and not yet matched has an entry in an issue-order FIFO
with a covered bit. The bit is set when the PDU is issued while a mark of its
queue is held (or taken in the same cycle), or when a mark of its queue is
taken while the PDU waits. A mark is freed in the cycle its write is issued.

Release 1.4 adds a rule at the other end of the lane. The header of a PDU
with an error code is kept in the quarantine buffer, or counted as dropped
when the buffer is full, as the PDU's last beat leaves the delay line towards
the DMA, which is after its final verdict. Its event must not leave the lane
before that. The RTL counts the kept headers of events not yet sent
(``headers_kept``). Since headers are counted in PDU order, they belong to
the oldest events, so the FIFO's head waits while the count is no more than
the event in the port register needs. The model keeps the other side of the
same count: the events pushed whose headers are still on their way
(``events_unkept``, up at the final verdict and down as a header is
counted), which are the newest in the FIFO, with the head waiting while that
count equals the FIFO's level. Both give the same wait in every reachable
state. In release 1.3 the event went into the FIFO, or straight into the
port register, at the final verdict.

``lane_verdict`` models this cycle by cycle. Every signal is formed from the
registers as they stand at the start of the cycle, and every register is
written at its end, as in the RTL:

================== ========================================= ====================
unit               as modelled                               as built
================== ========================================= ====================
issue credit       PDUs issued and not matched, at most 2    12 (``VERDICT_MAX``)
                   (3 in the wide configuration)
issue              a first beat in any cycle the credit      one-beat PDUs are
                   allows, on one of three queues, a PDU     possible, so PDU
                   that commits or a fatal one               reads can come in
                                                             every cycle
match              the oldest PDU in any cycle after its     header record, pad
                   issue, while the decision stage is free   result and lookup
decision stage     final verdict once a mark slot, a sweep   also the data
                   request slot, room in the event FIFO and  digest, the release
                   the commit port allow                     and final FIFOs and
                                                             the commit table
quarantine marks   two, taken and written in ring order      the same
engine             IDLE, READ, WAIT, DATA, MODIFY. A PDU     bank = qid[1:0]
                   read of the same queue takes the bank,
                   one of another queue may
firmware           one read or write of a queue context at   the management
                   a time, accepted only with no mark        port
                   waiting
commits            one in flight, answered in any later      commit FIFO of 4,
                   cycle                                     port, crossbar
events             FIFO of one and the port register. The    FIFO of 4, the same
                   head waits while ``events_unkept``        rule
                   equals the FIFO's level
sweep requests     two slots and the port register. A        the same
                   request counts down the commits not yet
                   answered and the events not yet sent
                   ahead of it, its own included, and
                   leaves at zero
delay line exit    fatal PDUs from their final verdict on,   every PDU's last
                   in order, each with the commits of        beat, after its own
                   earlier PDUs not yet answered. The        commit's answer
                   oldest leaves in any cycle the DMA takes
                   it, once those are answered
quarantine buffer  a fatal PDU's header is counted as its    64 entries, kept or
                   last beat leaves                          counted as dropped
================== ========================================= ====================

The constant ``MARKS_WAIT_FOR_MATCH`` selects the mark rule. False gives
release 1.2, and true gives release 1.1 with its mark count
(``pdus_unchecked`` taken at the write and counted down at each match).
The constant ``EVENT_AT_VERDICT`` selects the event order. False gives
release 1.4, and true gives release 1.3.

The checks:

- At every final verdict the PDU is dropped exactly when a fatal PDU of its
  queue had its final verdict before it (since firmware last released the
  queue). This is the interface specification's rule, and both mark rules
  are held to it, so where both hold they drop the same PDUs. The 1.2 rule
  holds it in every state. The 1.1 runs stop at their deadlock, and no drop
  check failed in the states they explored before it.
- No mark is taken over a mark in use, and a held mark always belongs to a
  queue whose fatal PDU has had its final verdict.
- Every event offered on the lane's event port has its PDU's header counted
  (interface specification, Quarantine buffer). For this check each event
  carries a flag from its final verdict through the FIFO to the port
  register, and a counted header sets the flag of the oldest event whose
  header was not yet counted. An event is offered before it is taken, so
  the check is a little stronger than the rule.
- The events whose headers are on their way are the newest in the FIFO,
  which is what the model's compare of ``events_unkept`` with the FIFO's
  level, and the RTL's count of kept headers, rest on, and no header is
  counted while ``events_unkept`` is zero.
- A sweep request whose own event has left waits for no commit (see What the
  checks found).
- Deadlock. The rx stream, firmware, the DMA and the top may stop offering
  work in any state. From then on the model takes every timing choice at
  once: the head PDU is matched as soon as the decision stage is free,
  commits are answered, the DMA takes every last beat that may leave, and
  ``ev_ready`` and ``sw_ready`` are high. The lane must then
  drain to idle, and a state that no longer changes is reported as a
  deadlock (rumur's stuttering check).

That last rule is the fairness the lane relies on. Stated plainly, lookups
and commits are answered, the placement DMA holds ``dmaN_ready`` low only
for a finite stretch, and the top holds ``ev_ready`` and ``sw_ready`` low
only for a finite stretch. The top model shows the last part for as
long as the completion engine's ``evt_ready`` is low only for a finite
stretch, which is the completion engine's side of the interface. While the
environment runs, every choice is free in every cycle, so the readies and
the answers can stay low for any length of time.

The lane model has no check for a loop of states that never drains. On an
earlier form of this model with about four million states, rumur's
liveness proof settled a few hundred states a second, which would take
hours. Once the environment has stopped no new work enters the lane,
and every cycle either moves a PDU, mark, commit, header, event or request
on or steps the engine through its fixed sequence towards a write, so such
a loop cannot form. This is reasoning, not a model result. The top model does run
the liveness check.

Why two PDUs in flight are enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 stall needs a third fatal PDU in the decision stage while both marks
are held, and one PDU issued behind it before the older mark's write. The
model lets a PDU be matched in the cycle after its issue, so two PDUs issued
and not matched are enough to reach it, as the trace below shows. A larger
credit only lets more PDUs in behind the third fatal PDU, which adds to the
mark's count. The 1.2 rule keeps one covered bit per PDU in flight and
compares every entry, and the RTL sizes that FIFO by the same counter that
gives the issue credit, so its correctness does not depend on the bound. The
wide configuration (three in flight, no firmware) gives the same results.

What the lane model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- beats after the first, the delay line's beat and PDU credits, and the
  release and final FIFOs. These only hold back the issue, or are never full
  while the decision stage holds a PDU (see the table of waits below).
- at the delay line's exit, the last beats of PDUs that commit or are
  dropped. They only hold a fatal PDU's header back, for a commit's answer
  (which the model keeps as the count of earlier commits not yet answered)
  or for the DMA, and neither waits for the lane.
- the real latencies from issue to match (header record, pad result and
  lookup), which are several cycles. The model allows any latency of one
  cycle or more.
- the data digest. The final verdict is taken as soon as the resources above
  allow, so a late digest never holds the decision stage here. A late digest
  only delays the final verdict, and the digest waits for no mark, slot or
  port.
- lookups, lookup skips, the commit table and the contents of commits. The
  command-context models cover those, and the table of waits gives the
  reasoning for the commit table.
- DDGST events, and PDUs that neither commit nor raise an event. Events come
  only from fatal PDUs, through the same FIFO and port. A DDGST PDU's header
  also waits for its own commit's answer, which waits for nothing in the
  lane.
- the quarantine buffer's occupancy and firmware's pops. A header is counted
  whether it is kept or dropped, and nothing in the lane waits for the
  buffer, so its state would only multiply the states. The model with a
  one-entry buffer and a firmware pop in any cycle passed with 3,792,248
  states in 611 s on the two threads of the runs below, over the five-minute
  limit. A header written in the cycle of a pop of a full buffer is left to
  the bench.
- resets. A core reset clears every register of the lane at the same edge
  (design review, Review of the kept headers).
- the sizes: one commit in flight, an event FIFO of one, two or three PDUs
  issued and not matched, three queues, two fatal PDUs at the delay line's
  exit (one in the 1.4 order, since their events wait in the FIFO).
  Counters are as wide as their range in the model, so a counter of the RTL
  that is too narrow would not show here.
- the queue of a firmware access. Any PDU read may take the engine's bank
  from it, which covers every queue it could name.
- firmware release of a queue while PDUs are in flight. It is modelled only
  with the lane idle, because the order of the release against PDUs in
  flight is free.
- the other lanes, the top and the DMA, except through ``ev_ready``,
  ``sw_ready`` and ``dmaN_ready``.

Event queue and sweep
---------------------

``top_events`` models the top's side of a fatal PDU cycle by cycle: the
lane's event port into the top's input register (one event every second
cycle), the other lanes' input register, the round-robin arbiter that writes
one event a cycle while the queue is not full, the queue of ``EVQ_DEPTH`` 8
(the output register and seven entries), the chain unit's event register,
the sweep request registers, the post port, and the chain unit running a
sweep through READ, TABLE, MARK, then ABORT and its answer for each command,
and END with SWEEP_DONE. ABORT is issued only while the event register is
empty, as in the RTL.

Our lane is the port contract that the lane model shows: an event stays
offered until it is taken, a sweep request is raised only after its error
event has been taken, at most two fatal PDUs wait for their requests to be
raised, and the request stays offered until ``sw_ready``. The other three
lanes are one input register and one sweep request register, filled in any
cycle. The completion engine's ``evt_ready`` is free in every cycle while the
environment runs, and high once it has stopped.

The checks:

- A lane's error event enters the event queue ahead of every event of its
  sweep (the interface specification, Events). The top of release 1.1
  breaks this (see What the checks found); the constant
  ``SWEEP_AFTER_LANE_EVENTS`` gives the rule of release 1.2, and the variant
  ``sweep_before_lane_event`` the rule of 1.1.
- No crossbar answer of the sweep arrives with the event register full.
- Deadlock, as in the lane model, and a liveness check that idle can be
  reached from every state once the environment has stopped. This also
  rules out a loop of states that never drains.

What the top model leaves out:

- one input register and one sweep request register for the three other
  lanes. In the arbiter's order they sit between our lane and the chain unit,
  which is the order that matters for our lane's events. A lane numbered
  below ours would sit after the chain unit.
- the crossbar. Each ABORT's answer returns in any cycle after it was issued
  (four cycles in the RTL), and the command it met was open or not by choice.
- chains of at most two commands.
- posts that are taken. A post here is always refused, so it raises an
  event. A post that is taken only keeps the chain unit busy, as a slow
  crossbar answer does.
- firmware accesses to the chain table.
- everything inside the lanes (the lane model).

The stall of release 1.1
------------------------

``make model-variants`` sets ``MARKS_WAIT_FOR_MATCH`` to true and expects
the lane model to deadlock. It does in both configurations. The shortest
trace, from a run on one thread (which explores breadth first), has three
fatal PDUs on queues A, B and C close together and one PDU of queue C behind
them. Cycles are model cycles, in which a PDU may be matched one cycle after
its issue. In the RTL the same order of events takes longer between issue
and match. It happens with three back-to-back fatal headers-only PDUs and
any PDU issued before the first mark's write, which comes about 15 cycles
after the first header is accepted.

====== ============================= ======================= ==============================
cycle  PDUs                          engine                  marks
====== ============================= ======================= ==============================
1      1 (fatal, A) issued
2      1 matched
3      1 final: mark 0, error                                0: A
       event, sweep request
4                                    READ mark 0
5                                    WAIT
6      2 (fatal, B) issued           DATA
7      3 (fatal, C) issued;          MODIFY
       2 matched
8      4 (commits, C) issued;        write of mark 0 issued  0: A, written, waits for 2
       2 final: mark 1                                       matches (PDUs 3, 4); 1: B
9                                    READ mark 1
10     event of 1 sent               WAIT
11     event of 2 sent; sweep        DATA
       request of 1 leaves
12     top takes it; request of      MODIFY
       2 leaves
13     3 matched, needs a mark;      write of mark 1 issued  0: waits for 1 match (PDU 4);
       top takes request of 2                                1: B, written, waits for 1
14 on  3 waits for slot 0; 4 waits                           unchanged
       for the decision stage
====== ============================= ======================= ==============================

From cycle 14 on no PDU is matched again. PDU 3 holds the decision stage
until mark 0 is free, mark 0 is freed only when PDU 4 has been matched, and
PDU 4 cannot be matched until the decision stage is free. The issue credit
fills, ``rx_ready`` stays low and the lane stops taking beats. With the 1.2
rule mark 0 is free from cycle 9, PDU 3's final verdict takes it in the cycle
after its match, and PDU 4 is dropped by its covered bit, set when PDU 3's
mark is taken.

Results
-------

The figures below were made on this machine (15 cores) with rumur
2025.02.02 and gcc 12.4, on 2 threads pinned to two cores, by::

  taskset -c 4-5 make model MODEL_THREADS=2
  taskset -c 4-5 make model-variants MODEL_THREADS=2

Times are those of the verifiers. ``make model`` took 1,124 s in all,
generating and compiling included.

================== ========== ============ ======= ==============================
model              states     rules fired  time    result
================== ========== ============ ======= ==============================
cmd_messages       8,505,220  31,150,710   90 s    pass
cmd_pipeline       5,347,542  10,001,864   291 s   pass
cmd_pipeline_slow  4,699,661   8,326,409   197 s   pass
lane_verdict       2,076,852  23,842,498   156 s   pass
lane_verdict_wide  2,794,468  31,437,984   211 s   pass
top_events         314,448    1,816,396    127 s   pass; the exploration takes
                                                   14 s and the liveness check
                                                   the rest (the rule of 1.1
                                                   fails: sweep event ahead of
                                                   its lane's error event)
================== ========== ============ ======= ==============================

``cmd_pipeline`` took 196 s on three threads, and on two it comes within
nine seconds of the five-minute limit. Before the delay line's exit was
added, the lane model gave 1,639,708 states in 87 s and its wide
configuration 2,288,208 states in 129 s.

The two mark rules in the same configurations (the 1.1 rule from
``make model-variants``; the states up to the error differ from run to run
on several threads):

================== ================================ ==================================
configuration      rule of release 1.2              rule of release 1.1
================== ================================ ==================================
lane_verdict       no deadlock, 2,076,852 states,   deadlock after 569,163 states,
                   156 s                            32 s
lane_verdict_wide  no deadlock, 2,794,468 states,   deadlock after 1,801,920 states,
                   211 s                            103 s
================== ================================ ==================================

On one thread, which explores breadth first, the 1.1 rule in
``lane_verdict`` deadlocks after 1,336,483 states (182 s, ``taskset -c 4``)
with the 13-cycle trace above. In it the DMA takes the last beats of PDUs 1
and 2 in cycles 6 and 9, so their headers are counted before their events
leave in cycles 10 and 11. Before the delay line's exit was added, the same
run took 997,719 states (92 s).

Every cover is hit (a cover of the other configuration's path holds trivially):

=================== ============================================================
model               covers
=================== ============================================================
cmd_messages        retired slot claimed again; retired slot unlinked from the
                    middle of a chain; sweep frees a retired slot; post to a
                    quarantined queue refused; queue released after its sweep;
                    sweep waits on a full event queue; two sweep requests wait
cmd_pipeline        direct commit; slow commit of a view whose count is
                    current; direct commit refused for an older count; slow
                    commit finds another word than its lane assumed; merged
                    view keeps an older change count than its own lookup;
                    view taken from the PDU before; commit of a command whose
                    offset firmware moved; lookup merged with a commit in
                    flight; CapsuleResp right behind a data digest error of
                    its command; lookup merged with an R2T; lookup and commit
                    of one lane wait for one bank; chain unit and a lane wait
                    for one bank
cmd_pipeline_slow   lookup merged with a commit in flight; CapsuleResp right
                    behind a data digest error of its command; lookup merged
                    with an R2T; view taken from the PDU before; post taken
                    after the lane quarantined its queue; post taken ahead of
                    a waiting sweep of its queue; post refused after the sweep
                    was taken; valid CapsuleResp behind a fatal PDU is
                    dropped; correct data after a data digest error is taken;
                    lookup and commit of one lane wait for one bank; chain
                    unit and a lane wait for one bank; sweep waits on a full
                    event queue
lane_verdict,       PDU dropped beside the fatal PDU's final verdict; PDU
lane_verdict_wide   dropped by a mark; PDU dropped by the quarantined bit; fatal
                    PDU waits for a mark slot; quarantine write waits for a PDU
                    read of its bank; firmware access waits for a quarantine
                    write; quarantine write waits for a firmware access; sweep
                    request waits for an earlier commit; sweep request waits for
                    its event; sweep request waits for the top; two sweep
                    requests wait in the lane; fatal PDU waits for a sweep
                    request slot; final verdict waits for the lane event queue;
                    final verdict waits for commit answers; PDU covered when its
                    mark is taken; PDU covered at its issue; header waits for an
                    earlier commit's answer; event queue full while its head
                    waits for a header behind the DMA; fatal verdict waits for
                    room for its event behind a header; sweep request waits for
                    an event whose header is on its way; event port held while
                    the next event waits for its header; event port held with
                    the next event's header counted
top_events          lane event waits on a full event queue; sweep waits on a
                    full event queue; lane event waits for the top's input
                    register; sweep request waits for the chain unit; two
                    sweeps wait for the chain unit; sweep request waits for
                    its lane's event to enter the queue
=================== ============================================================

``make model-variants`` breaks one rule in a copy under ``build/model`` and
expects its counterexample. All nineteen fail as expected, in 544 s in all.
The states explored up to the error differ from run to run on several
threads. Those below are from the run named above. The traces in the
findings are from earlier runs of the same variants, except that of the 1.3
event order, which is from this run, and the 1.1 trace is from the
one-thread run.

============================ ================= ====================================== =========
variant                      model             counterexample                         states
============================ ================= ====================================== =========
CLAIM only on a free slot    cmd_messages      CLAIM of a slot in use                 5,320
post ignores quarantine      cmd_messages      no open command on a swept queue       8,514
no merge of commits          cmd_pipeline_slow lookup sees the wrong expected offset  13,497
sweep before commits answer  cmd_pipeline_slow commit of a valid lookup did not apply 641,916
CLAIM only on a free slot    cmd_pipeline_slow CLAIM of a slot in use                 166,812
LINK_NEXT raises no count    cmd_pipeline      direct write over a changed word       117,734
firmware raises no count     cmd_pipeline      direct write over a changed word       3,281
merge takes own count        cmd_pipeline      direct write over a changed word       70,072
skipped lookup count current cmd_pipeline      direct write over a changed word       3,919
one-bit count, no age limit  cmd_pipeline      direct write over a changed word       202,238
mark rule of release 1.1     lane_verdict      deadlock                               569,163
mark rule of release 1.1     lane_verdict_wide deadlock                               1,801,920
issue misses a new mark      lane_verdict      PDU dropped other than after a fatal   1,281
                                               PDU of its queue
no drop beside the final     lane_verdict      the same                               686
verdict
mark misses PDUs waiting     lane_verdict      the same                               5,673
event order of release 1.3   lane_verdict      every event offered on the event port  283
                                               has its header counted
event order of release 1.3   lane_verdict_wide the same                               94
sweep never advances         top_events        liveness property violated             335,092
sweep before the lane event  top_events        sweep event ahead of its lane's        298,772
                                               error event
============================ ================= ====================================== =========

What the checks found
---------------------

The quarantine marks of release 1.1 deadlock
  A mark that waits for later PDUs to be matched, while a fatal PDU in the
  decision stage waits for that mark, is a cycle. The lane model finds it in
  both configurations (the trace is above). With the 1.2 rule neither
  configuration has a deadlock, and every PDU is dropped exactly when a fatal
  PDU of its queue came before it.

Each part of the 1.2 cover rule is needed
  A PDU must learn of a mark in three ways, and leaving out any one of them
  lets a PDU after a fatal PDU of its queue through (variants
  ``issue_misses_new_mark``, ``no_drop_beside_final`` and
  ``mark_misses_issued``):

  - at its issue, from a mark taken in the same cycle;
  - at its match, from a fatal final verdict in the same cycle (the decision
    stage's registers of the verdict just before);
  - while it waits, from a mark taken after its issue.

  The issue-time compare also counts a mark in the cycle of its write. That
  term never decides anything. The lane model of release 1.2 without it
  gave the same 1,639,708 states and no failed check, because a PDU read of
  the mark's queue takes the bank, so the write is never issued in a cycle
  in which a PDU of its queue is issued. It is harmless and the RTL keeps it.

The event order of release 1.3 lets an event leave before its header
  With the event loaded at the final verdict (variant ``event_at_verdict``)
  the lane model fails the header check three cycles after the start state,
  in both configurations::

    cycle 1  fatal PDU on queue B issued, the DMA stalled from here on
    cycle 2  matched
    cycle 3  final verdict: mark, sweep request, and the event straight
             into the port register, while the PDU's last beat is still
             in the delay line and its header not counted

  Firmware that takes this event and reads LANE_STATUS does not find the
  header. With the 1.4 order neither configuration fails a check.

Every event now passes through the event FIFO
  With the FIFO empty, ``events_unkept`` is zero and equals the FIFO's
  level (in the RTL, no kept header is ahead of the register's own event),
  so the head waits and an event is never loaded straight into the
  port register at its final verdict, as it could be in release 1.3. The
  second check above implies it. An event now reaches the port at least a
  cycle after its header is counted.

A sweep request whose event has left has no commit to wait for
  A request leaves once its own event has left and every earlier commit of
  the lane has been answered. With the 1.4 order the first implies the
  second. The event waits for the fatal PDU's header, the header for the
  PDU's last beat, and that beat leaves the delay line only after the last
  beats of the earlier PDUs, each of which waits for its own commit's
  answer. The lane model holds this as an invariant in both configurations,
  so its cover of a request that waits for a commit with its event already
  sent can no longer be hit and now reads "sweep request waits for an
  earlier commit" with the event still in the lane. A first form of the
  model, in which PDUs that commit also waited at the exit and a one-entry
  quarantine buffer was kept, never reached that state either (7,140,044
  states in 1,227 s on two threads, too slow to keep). The RTL keeps its
  commit count, which does no harm, and would be needed again if a header
  were ever kept before its last beat leaves.

A sweep's events could pass its lane's error event
  The interface specification (Events) says that the lane's event for a
  fatal PDU leaves before its sweep request, so it precedes that sweep's
  ABORT events. The first half holds, the second does not. The lane counts
  its event as sent when the top's input register takes it, not when it
  enters the event queue. While the queue is full that register keeps the
  event, the sweep runs, and when room comes the round-robin arbiter may
  serve the chain unit first (top model, ``top_events``)::

    evt_ready low, queue full, last grant to another lane
    lane 0   error event of queue q     taken into the top's input register
    lane 0   sweep request of q         raised, taken by the chain unit
    sweep    READ, TABLE, MARK, END     chain of q empty, SWEEP_DONE loaded
    evt_     one event taken            room for one event
    arbiter  chain unit next in order   SWEEP_DONE enters ahead of the error event

  With commands on the chain the first ABORT event can pass it in the same
  way. In the RTL the sweep request leaves one cycle after the event, so
  ``evt_ready`` must stay low for about eight cycles, which the
  specification allows. The top of release 1.1 has it, and it is not a
  deadlock. Release 1.2 keeps the specification and changes the top: the
  chain unit takes a lane's sweep request only while none of that lane's
  events waits in its input register of the event queue, which delays the
  sweep by at most the time that register waits. ``top_events`` passes with
  that rule, and the variant ``sweep_before_lane_event`` fails with the rule
  of 1.1.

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
  before that answer has returned. We ran the pipeline model, before it had
  direct commits and skipped lookups, once without the second half (3,419,483
  states, no failed check). Lookup data and commit answers return with the
  same latency there, so a lookup that read the old word always returns
  before the answer. One difference is the late CapsuleResp above, which is
  then taken as the new command's, and the R2T cover is no longer hit. The
  wait is needed if the answer path is ever made shorter than the read-data
  path, so we keep it.

No direct write finds a changed word
  In every interleaving of the direct configuration, each direct commit's
  assumed word equals the bank's word and passes the commit's condition. Each
  of the following rules is needed for that, as its variant shows:

  - The assumed word must hold the links, and the chain unit's link edits
    must raise the count. A RETIRE that assumed the tail's empty next link
    writes it back over an append::

      post     q1 slot 0, q1 slot 1      CLAIM 0; CLAIM 1 (prev 0); LINK_NEXT 0 waits
      lane 1   CapsuleResp slot 0        lookup reads slot 0, next undefined
      bank 0   LINK_NEXT slot 0 := 1     count does not rise (the broken rule)
      bank 0   RETIRE slot 0, direct     writes next undefined: the link to slot 1 is lost

  - Firmware writes must raise the count::

      lane 0   C2HData slot 1 DATAO 0    lookup reads offset 0
      firmware offset of slot 1 := 1     count does not rise (the broken rule)
      bank 1   ADVANCE slot 1, direct    assumed offset 0, the bank holds 1

  - A merged view must take the entry's count, not its own lookup's::

      lane 0   R2T slot 1                lookup reads offset 0
      firmware offset of slot 1 := 1     count rises, the R2T's view is behind
      lane 0   C2HData slot 1 DATAO 0    lookup reads offset 1 and the new count;
                                         merged: offset 0 from the R2T, own count
      bank 1   ADVANCE slot 1, direct    assumed offset 0, the bank holds 1

    With the entry's count the ADVANCE is a read-modify-write and applies to
    the firmware's offset. The order of the firmware write against the
    C2HData is free, so the PDU itself is judged as before.

  - A PDU that skipped its lookup must take the count of the PDU before. The
    same trace with the C2HData skipping its lookup behind the R2T fails in
    the same way when it is given a current count.

  - The count must not wrap under a view in use. With a count of one bit and
    no age limit (variant ``count_wraps``), two changes of the chain unit or
    firmware in the bank between a view's read and its direct commit bring
    the count back to the view's value, and the direct write lands on a
    changed word.

A lane commit need not raise the count
  The proposal also raised the count in a read-modify-write commit that finds
  another word than it assumed. The direct configuration gives the same
  5,347,542 states with that rise as without it, with no failed check and
  every cover hit, so in the model the rise never changes any view: every
  view it reaches is behind already. The model and the RTL now leave it out. The reason is general. A commit finds another word only if
  the word changed after its view's read, which raised the count after that
  read, and every view that rests on the commit's assumed word carries that
  view's count or an older one. In a bank of 128 words the rise would only
  make the views of the other words stale, and after one link edit of a
  streaming command every commit of the stream would raise it. The bank
  therefore raises the count only for changes of the chain unit and the
  bridge, and needs no comparison with the read word.

A direct commit needs no check in the bank
  The assertion that a direct commit's assumed word passes the commit's
  condition (queue, state active or failed) never failed. A lane commits only
  a view that passed the same checks, so the bank can apply a direct commit
  without looking at its fields.

A run of one command keeps its first anchor (found by reasoning, not modelled)
  A view is anchored only by a lookup. A PDU that skips its lookup, or whose
  lookup is merged with an entry, keeps the anchor's count and age, so a run of
  same-command C2HData keeps the count and age of its first lookup for as long
  as it lasts. Once that anchor is 33 to 63 cycles old, or once any change of
  the chain unit or firmware reaches its bank (a post to any slot of the bank),
  every further commit of the run is a read-modify-write, two bank cycles for
  each two-beat PDU, until the run ends. That still keeps the lane's rate
  while nothing else needs the bank. A way to keep the direct path, which
  we have not modelled: the answer to a commit that found exactly its assumed
  word carries the bank's count, and the lane gives that count and age 0 to
  the commit's entry and to the view of the PDU before, which then rest on
  the word the commit wrote.

Waits on shared resources
-------------------------

A deadlock needs a cycle of units, each holding something that the next one
waits for. The table lists every place we found by reading the RTL, at
either level, where a unit holds a shared resource while it waits for
another one. For each it names what ends the wait and the model run that
shows the waits cannot close a cycle. Where no model reaches the place, the
entry gives our reasoning and says so. The lane model is ``lane_verdict``
with ``lane_verdict_wide``, and the top model is ``top_events``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - place
     - holds
     - waits for
     - shown by
   * - issue (``lane_rx``)
     - the input buffer head, ``rx_ready`` low
     - a beat credit (beats left the delay line), a PDU credit (PDUs left
       it) or a verdict credit (PDUs matched)
     - Reasoning. Nothing after the issue waits for a new beat except the
       pad check and data digest of the oldest PDU not yet decided. Every
       earlier PDU is decided, so its beats leave the line, the last one
       after its final verdict and commit answer, none of which waits for
       new beats. The line therefore empties down to that PDU's own beats,
       and its pad check needs at most 16 of the 28 entries. The verdict
       credit is in the lane model.
   * - match stage and lookup credit (``LOOKUP_MAX`` 8)
     - nothing (the oldest PDU's record, pad result and lookup word wait in
       their FIFOs)
     - the decision stage, and the lookup word
     - Reasoning. Lookups are loaded and matched in PDU order, so when the
       oldest PDU's lookup is not loaded no later one is, and the credit is
       free for it.
   * - decision stage
     - the PDU being decided, and so the match stage
     - a mark slot, a sweep request slot, room in the event FIFO and the
       commit FIFO, a commit table entry, room in the release and final
       FIFOs, the data digest
     - Lane model for the first four. The commit table is below. The release
       and final FIFOs hold ``PDU_MAX`` tokens and the PDU in the stage is
       one of the ``PDU_MAX`` in flight, so they are never full while it
       waits. The digest needs only the PDU's own beats (issue, above).
   * - quarantine mark slot (two)
     - the slot, and so the next fatal PDU's final verdict
     - With 1.2, the engine's write. With 1.1, also the match of every PDU
       issued up to the write, which needs the decision stage, so the waits
       close a cycle.
     - Lane model, no deadlock with 1.2. With 1.1,
       ``marks_wait_for_match`` and ``marks_wait_for_match_wide``
       deadlock.
   * - queue context engine (``lane_qctx``)
     - the engine, with a quarantine write or a firmware access
     - a cycle without a PDU read of its bank. PDU reads stop once the
       verdict credit is used up, which happens when the decision stage
       waits.
     - Lane model (a PDU read of the same queue always takes the bank, one
       of another queue may).
   * - firmware access to a queue context
     - the lane's management port, the bridge and the AHB bus (wait states)
     - the engine, which takes every waiting mark first
     - Lane model. Marks come only from fatal PDUs of queues not yet
       quarantined, so a firmware access waits for at most one write per
       such queue.
   * - commit FIFO and port
     - commits, and so the decision stage of a committing PDU
     - the crossbar input register and a bank grant, and a cycle without a
       lookup of ours to the same bank
     - Lane model (answers in any later cycle, fair once stopped),
       ``cmd_pipeline`` for the banks. The hold for our own lookup is
       reasoning: we load at most one lookup per PDU, and lookups stop
       when the match stage stops.
   * - commit table (14 entries)
     - an entry, until its commit is answered and every lookup loaded before
       the answer has been matched, and so the decision stage of a
       committing PDU
     - the answer, and the match stage
     - Reasoning, the same shape as the 1.1 stall but bounded. If the
       decision stage holds PDU X and all 14 entries are held, the oldest
       entry waits for the match of a PDU Y behind X whose lookup was loaded
       before that entry's answer. Y was then issued while the 14 PDUs of
       the entries, X and Y were all in the lane, since a PDU leaves only
       after its commit's answer and PDUs leave in order. That is 16 PDUs,
       and ``PDU_MAX`` is 15. Not modelled.
   * - lane event FIFO and port
     - events, and so the decision stage of a PDU with an event
     - since release 1.4, the header of the head event's PDU, counted as
       its last beat leaves the delay line; ``ev_ready``, from the top's
       input register, which waits for the event queue
     - Lane model (the DMA's and ``ev_ready`` free, taken at once once
       stopped), top model (the input register is always granted once
       ``evt_ready`` is).
   * - lane sweep request slots (two) and port
     - requests, and so the decision stage of a fatal PDU
     - the answers of every earlier commit, the request's own event being
       sent, and ``sw_ready``
     - Lane model for the lane, top model for ``sw_ready``.
   * - delay line
     - beats, and so the beat and PDU credits
     - the PDU's decision, its final verdict and commit answer for the last
       beat, and ``dma_ready``
     - Reasoning. None of these waits for the delay line, and
       ``dma_ready`` is the placement DMA's. The quarantine buffer never
       holds a last beat back, since a header is kept or counted as dropped
       in the cycle the beat leaves. The lane model has the exit of fatal
       PDUs.
   * - AHB read of the quarantine buffer
     - the management port, the bridge and the AHB bus
     - a cycle without a header write
     - Reasoning. Header writes never wait for firmware. A write comes with
       the last beat of a fatal or DDGST PDU. A DDGST PDU has at least two
       beats, and fatal PDUs need a mark each, of which two are held until
       the engine's writes, at least five cycles apart, so free cycles
       keep coming.
   * - crossbar input register (a crossbar slot)
     - a lookup, commit, chain unit or bridge request
     - its bank's grant
     - ``cmd_pipeline`` (any waiting requester may win, no deadlock). A
       bank is busy at most two cycles a grant, arbitrates round robin, and
       answers without a ready, so a grant waits on nothing else.
   * - chain unit, running a post, a sweep or a firmware access
     - the chain unit, with ``cmd_ready`` low and the other sweeps waiting
     - crossbar answers, and room in its event register
     - Top model.
   * - chain unit event register
     - a POST_REFUSED, ABORT or SWEEP_DONE event, and so the sweep
     - a grant of the event queue, which needs room
     - Top model.
   * - sweep request register at the chain unit (one per lane)
     - the request, and so ``sw_ready`` of its lane
     - the chain unit
     - Top model.
   * - event queue entry (``EVQ_DEPTH`` 8)
     - an event, and so the room that every source waits for
     - ``evt_ready``
     - Top model at depth 8. Nothing in the block holds ``evt_ready``.
   * - event queue input register of a lane
     - one event, and so ``ev_ready`` of its lane
     - the arbiter's grant, with room in the queue
     - Top model. Round robin grants it within five writes.
   * - command post register (``top_cmdin``)
     - the post, and ``cmd_ready`` low
     - the chain unit
     - Top model, with refused posts.
   * - AHB bridge
     - the AHB bus (wait states) and the bridge
     - the core-side resource (a lane's management port, the crossbar, the
       chain unit or a register)
     - Reasoning. No unit of the core waits for the bridge.
   * - event output held off by the completion engine during a burst
     - ``evt_ready`` low, so every event in the block
     - nothing in the block
     - The fairness assumption that ``evt_ready`` is low only for a finite
       stretch. Under it the top model drains from every state.

Only the 1.1 mark rule closes a cycle. Every other wait ends on something
that does not wait for its holder: the engine, the crossbar, the completion
engine, the placement DMA, or a bound on what is in flight.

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
- The assumed word is the whole context word, links included, and a direct
  commit writes all of it. Every change that can alter any field of a word
  (CLAIM, LINK_NEXT, LINK_PREV, ABORT, firmware writes) raises its bank's
  count, applied or not.
- Count and age travel with the offset and state that they describe: a merged
  view takes the entry's, a skipped lookup the PDU before's. Links and key come
  from the PDU's own lookup, or from the PDU before.
- A lookup's count is the count in the cycle of its read. A commit is compared
  with the count as it stands at its grant, including every change granted
  before it. The model writes and counts a change at its grant, so it cannot
  show the race of a commit granted in a change's write cycle; the bench's
  direct-write checker covers that.
- The lane decides whether to ask for the direct path when the commit enters
  its commit queue, so the wait in that queue counts against the age margin
  (above).
- A skipped lookup may happen whenever the PDU before is still in the window.
  The model leaves that timing open, so a PDU of the same command may also
  make its own lookup.

Bench cases
-----------

Each counterexample and interleaving above should be run by the top-level
testbench. The scoreboard checks, in every case, that each command ends
exactly once and that no event names a command that never existed. Where a
case involves a direct commit, the bench's direct-write checker must stay
silent.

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

``append_behind_retire``
  Command A is the tail of queue q. A CapsuleResp of A arrives while a post
  appends B to q, timed so that the RETIRE is granted in each of the cycles
  around the LINK_NEXT of A. A's next link still names B when the chain is
  read back, and a sweep of q aborts B.

``firmware_under_commit``
  Firmware writes the offset half of command A while a C2HData of A is
  between its lookup and its commit, in a sweep of delays. The commit applies
  to the offset that firmware wrote (read back through the registers).

``firmware_under_merge``
  An R2T of A, a firmware write of A's offset, then a C2HData of A with the
  old DATAO, once with its own lookup and once right behind the R2T (no
  lookup). The C2HData's commit applies to the firmware's offset.

``one_command_run``
  A run of a few hundred two-beat C2HData of one command, with posts to other
  slots of its bank meanwhile. The lane keeps one PDU every two cycles, and
  the run's commits go to the read-modify-write path after the first post or
  after at most 63 cycles (the limitation above).

``three_fatal_queues``
  Headers-only PDUs back to back on one lane, fatal on queue A, fatal on B,
  fatal on C, then a valid CapsuleResp of C, once alone and once with a
  firmware read of a queue context in the same cycles. The lane keeps taking
  beats, the three queues are swept, and the CapsuleResp is dropped. Under
  the 1.1 rule this is the stall above.

``error_event_before_sweep``
  Fill the event queue from lanes 1 to 3 with ``evt_ready`` low, then send a
  fatal PDU on lane 0 whose queue has an empty chain and one with two
  commands, and raise ``evt_ready`` after 10 to 20 cycles. The lane's error
  event must reach ``evt_`` before the sweep's ABORT and SWEEP_DONE events.
  This is expected to fail on the RTL as built (above).

the kept-header case
  Hold the lane's ``dma`` ready low while fatal and DDGST PDUs of one lane
  reach their verdicts, four and then five of them, with the event port
  open. No event may reach ``evt_`` before LANE_STATUS or QBUF_DROPPED
  counts its header. Repeat with the quarantine buffer full and a firmware
  pop in the cycle of a header write, with ``evt_ready`` held low while the
  headers are kept, and with a core reset while an event waits for its
  header. The event order of release 1.3 fails it on the first PDU.
