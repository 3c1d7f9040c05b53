Verification
============

We check ``pve_top`` with one self-checking testbench, ``pve_tb``, written
from the interface specification and not from the RTL. It drives the four
receive streams, the command port, the event port and the AHB-Lite port,
and compares everything that leaves the block with a reference model in
SystemVerilog, PDU by PDU. The bench uses no DPI and writes no files, so the
same sources run in Verilator, in the four-state simulator and on netlists.

Structure
---------

The bench has one instance of the block, ``dut``, with no parameter override,
and looks only at its ports. The one exception is the direct-write checker
below, which ``make bench`` binds into the bank controllers.

===================== ==========================================================
part                  what it does
===================== ==========================================================
clocks                ``core_clk`` from ``+period_ns`` (0.909 by default),
                      ``fab_clk`` at 2.0 ns with a phase drawn from the seed
sources               one per lane; a PDU's beats are offered back to back or
                      with random gaps, ``valid`` is held with the payload
                      until the beat moves, ``bytes`` and ``qid`` carry noise
                      on the beats where they are not read, every input of
                      the stream carries noise while ``valid`` is low, and
                      the bytes past PLEN in a last beat are random
dma sinks             ``ready`` always high or stalled at random; every beat
                      is compared with the next expected beat of its lane
event sink            ``evt_ready`` high, random or held low; every event is
                      matched against its source's expected events
command port          posts from a queue; a post counts as taken effect once
                      ``cmd_ready`` is high again
AHB-Lite master       one process serves every access, single transfers with
                      an idle cycle between them, and incrementing bursts
command records       one per post, counting how often its command ends
                      (retire seen on the dma stream, or ABORT)
===================== ==========================================================

Outputs are sampled at the falling edge of their clock and acted on at the
next rising edge. Inputs change 10 ps after the rising edge, so that in a
zero-delay simulation a register behind a clock gate cannot take the new
value at the edge it was driven on.

The bench's procedures live in one class inside the module, because Verilator
copies a module task into every place that calls it and the bench would then
take many minutes to compile. Class methods are built once. Three rules keep
the class correct in Verilator 5.046:

* The per-cycle work runs as one class task waiting on the clock, and the
  design's inputs are written only by module-level processes, from values
  that the class hands over. Verilator does not track what a method changes
  when it orders a module process, so an input written inside a method, or
  copied right after a method call, can carry the previous cycle's value.
* All AHB transfers are made by one module-level process, which the class
  feeds with requests.
* A test of a class handle against null is never combined with another term
  by ``&&`` or ``||`` unless it is the first term and has the form
  ``handle != null``. Verilator 5.046 evaluates the other forms wrongly.

Reference model
---------------

The model holds what the specification says the block holds: the 4 x 512
queue contexts, the 2,048 command contexts with their links, the chain table,
the quarantine buffers with their head and count, and every counter. A PDU
is processed when its first beat is offered, in the lane's PDU order. The
model finds its code as the first failing check of the specification's list
and then predicts the beats on the dma stream (realigned data, byte counts,
descriptor, poison), the commit's effect on the command context, the lane
event, the kept header and, for a fatal code, the quarantine and the sweep.
Posts are applied when they take effect: refused for a quarantined queue or a
live slot, otherwise unlinked from the old chain if retired, claimed and
appended. A sweep is computed when its fatal PDU is processed, as the list of
ABORT events in chain order followed by SWEEP_DONE.

The model's CRC32C is checked against CRC32C("123456789") = 0xE3069283 at the
start of every run.

Where the specification leaves an order free, the scoreboard accepts each
allowed outcome and checks that the rest agrees with it:

* Events of different sources interleave freely. Each lane's events, the
  sweeps' events and the chain unit's refusals are matched in their own order,
  and one sweep's events must not interleave with another's.
* A lane's fatal event must come before the first event of its sweep.
* A post that reaches the chain unit around a quarantine of its queue is
  either swept or refused. The bench accepts either, requires exactly one, and
  requires the swept posts to come before the refused ones.

Register read-backs are compared field by field. Links of a command context
are compared only between its chain's head and tail, head and tail of a chain
word only while the chain is not empty, and bit 7 of a queue context not at
all.

Direct-write checker
--------------------

A direct commit writes a context word without reading it, from the word that
its lane expects in the bank. If that expectation is wrong, the write undoes
another change of the word (a firmware write, a link edit, an abort), and the
ports may show it much later or never, because links are compared only inside
a chain. So ``make bench`` binds a checker, ``pve_direct_check``, into every
bank controller (``top_bank``). It keeps its own copy of the bank's 128 words from
the SRAM wrapper's port (``ce``, ``we``, ``addr`` and ``wdata``, a write
replacing the word). In every cycle out of reset in which ``direct_write`` is
1, it takes its copy of the word at ``addr``, before that edge's write, and
checks that the commit held in the bank (``op``, ``operand``, ``queue``,
``cid_hi``) would have applied to it and that the written word is exactly
what a read-modify-write of it would have written. A difference, a commit
that would not have applied, a direct write without an SRAM write, an
unknown strobe or a word never written since the start is an ``$error`` with
the bank, the word and slot, both values and the time, and the run fails.

The checkers also count the run's direct writes and the lane commits that the
banks grant, and every run prints them before its last line, for example::

    BENCH direct commits 1322, read-modify-write commits 340

Read-modify-write commits are the granted lane commits that made no direct
write. In a run with no core reset after the first, the granted commits must
equal the commits sent by the PDUs that the model forwards
(``commits_at_the_banks``).

The checker and its bind statement stand in ``tb/pve_direct_check.sv``, which
only the bench's own file list (``tb/pve_tb.f``) names. Sign-off requires a
bench that looks at the block's ports alone and reports a bind into the design
as a fault, so its configuration lists ``tb/pve_tb.sv`` without this file and
its runs, on the RTL and on netlists, check no direct write. Such a run says
so in an ``INFO`` line and counts nothing. ``make bench`` and ``make
bench-four-state`` pass ``+direct_checker``, and a run with that plusarg fails
if the checker is not bound to all 16 banks. Two defines of the bench change
the checker, and neither is set in a normal run:

======================================= ==============================================
define                                  effect
======================================= ==============================================
``PVE_DIRECT_CHECK_CORRUPT``            the copy of slot 0x010 (bank 0, word 1) is
                                        wrong in bit 20 after every write of that word
``PVE_NO_DIRECT_CHECK``                 no checker, for RTL without the direct path;
                                        every run then fails ``direct_write_checker``
======================================= ==============================================

The failing input is shown with the first define, in a build folder of its
own, since make does not rebuild the bench when only the defines change. The
headers run's first case retires slot 0x010 by a direct commit, and the run
must stop there::

    make bench BUILD=build/bench_corrupt BENCH_JOBS=2 \
        BENCH_DEFINES=+define+PVE_DIRECT_CHECK_CORRUPT BENCH_RUNS=test=headers

Runs
----

Each run is one plusargs entry. The last line of a run is ``BENCH PASS``
only when every comparison and check of the run passed, and a watchdog ends
a run that goes on too long. Each run prints a ``CHECK`` line per check.

============================ ===================================================================
run                          covers
============================ ===================================================================
``+test=workload``           sustained mix on all four lanes (C2HData of varied PDO, alignment
                             and length, with and without digests, R2T, CapsuleResp), DMA always
                             ready, more than 2,048 commands with each slot posted again as soon
                             as its completing PDU has left (DR-9), CapsuleResp DW0 never equal
                             to the CID (DR-3); the three figures and the post rate
``+test=headers``            three same-bank CapsuleResps back to back, sustained same-bank
                             CapsuleResps on one lane (DR-2), one lane over all banks, four
                             lanes of CapsuleResps at the headers-only rate (R2-6), four lanes
                             of CapsuleResps to distinct random slots over all 16 banks; then
                             the direct-commit stimulus below
``+test=lookup``             uncontended lookups on each lane against LOOKUP_MAX; round robin
                             at each of the 16 banks (below); two-beat C2HData of one command
                             on one lane and on four lanes (DR-2); a lane returning to a slot
                             whose commit is still in flight, with offsets carrying past 8 KiB
                             and digest failures, on one bank and on several, while firmware
                             reads queue contexts and clears LOOKUP_MAX, and again in C2HData
                             whose PDO lies 160 to 255 bytes into the PDU; a C2HData of more
                             than 2 MiB with a good digest, then one with a bad digest at the
                             offset past 2 MiB; four lanes of commits crowding one bank
``+test=errors``             every check of the table with quarantine, event, kept header,
                             sweep of active and failed commands with retired ones freed
                             silently, later PDUs dropped and counted (the second of them a
                             C2HData whose PDO lies 192 to 240 bytes in), posts refused while
                             quarantined, release, swept slots posted again; the order of
                             checks for PDUs with several faults; DATAO differing only above
                             bit 23; a 24-byte PDU on a queue with header digests; the command
                             ID of PDUs that fail early; a quarantine set by firmware; the other
                             lanes keep forwarding throughout
``+test=cmdcheck``           DW0 naming another live command (DR-3), back-to-back CapsuleResps
                             of which the first names another queue's command (DR-5), C2HData
                             for a retired slot or a stale CID[15:11] (R2-4), a PDU right
                             behind one of the same command (skipped lookup) after a retire, an
                             advance or with another CID[15:11]; a PDU of another slot with
                             the queue and CID[15:11] of the PDU right before it, its source
                             pausing after the first beat, which must not take that PDU's view;
                             posts to an active, failed and retired slot (the port rule)
``+test=ddgst``              a bad-DDGST C2HData followed at once by its CapsuleResp, with DMA
                             stalls of 0 and 100 cycles and the slot posted again at once
                             (DR-4); a digest error in the first of two C2HData (R2-1); SUCCESS
                             with and without a digest error (R2-3); bursts of poisoned and
                             clean PDUs on every lane through random DMA stalls, with the event
                             port held low; in release 1.4, kept headers against their events
                             (see Bench of release 1.4)
``+test=sweep``              sweep of active, failed and retired commands and reuse of every
                             swept slot (R2-5); a post in each cycle from 6 before to 40 after
                             a quarantine of its queue (DR-6), while three lanes keep looking up
``+test=chains``             one head command that never completes while 2,100 commands behind
                             it complete in reverse order, every post taken and 1,000 slots
                             reused (DR-1); the sweep then aborts the head alone
``+test=queues``             a sweep of 300 commands with ``evt_ready`` held low, the event
                             count and sweep status read while full, no event lost or
                             duplicated; a full quarantine buffer, QBUF_DROPPED, QBUF_POP,
                             wrap-around, pops meeting new headers, a pop when empty; sweeps of
                             empty chains; sweep requests and refused posts waiting behind a
                             held event port
``+test=registers``          every register and table over AHB, each half alone, bursts,
                             unselected and idle transfers, ERROR for bad sizes, unaligned and
                             unmapped addresses and writes to read-only registers, counters
                             cleared by writes, command context and chain word of the same
                             index written and read back, a firmware write between a lookup
                             and its commit (poisoned PDU)
``+test=resets``             each reset alone in mid-traffic and both together, at 16 cycles of
                             their own clock; beats and posts offered through the reset and the
                             clear and taken after it; an access in the first cycle after each
                             reset; a write at the first fabric edge after the release, which
                             must not be taken; writes during the core clear; a fabric reset in
                             each cycle of a held access followed by a write (DR-7); a core
                             reset in each cycle of a bridge access
``+test=random +seed=7``     random traffic with source gaps, DMA and event stalls, digest
                             errors, fatal PDUs of random classes on a spare queue per lane,
                             refused posts and releases
============================ ===================================================================

Every injected data digest error flips one bit of one byte drawn over the
PDU's data and its DDGST, so that the error can sit in any beat of the PDU and
at any bit of the beat. CRC32C finds every single-bit error, so the model
gives each such PDU the code DDGST.

The lookup run also checks the order in which a bank serves lookups that
meet, which LOOKUP_MAX shows. For each bank and each lane, that lane looks up
alone, and then the other three lanes each offer an R2T in the same cycle, so
that their lookups reach the bank together. Exactly one of the three must read
5, the lane served first. Under round robin the lane served first is the one
that follows the lane that went alone, so the four rounds of a bank must give
four different first lanes (``round_robin_bankN``). A fixed priority gives the
same lane three times. The check assumes no order of the requesters.

The direct-commit stimulus also runs alone as ``+test=direct``, which is not
one of the sign-off entries, since the bench may have at most twelve.

Direct-commit stimulus
----------------------

The headers run ends with streams into one bank (bank 9) while the bank's
words change under them, so that both commit paths and every rule of the
change count are used. Each phase's direct and read-modify-write commits are
printed as ``INFO direct`` lines. The phases are these:

===================================== ==========================================================
phase                                 what changes the bank meanwhile
===================================== ==========================================================
64 same-bank CapsuleResps on lane 0,  eight posts to the bank, half of them to the stream's own
a quarter behind an R2T of the same   queue, whose tail link is then edited
command (DR-2)
48 same-bank CapsuleResps             the sweep of a lane 1 queue whose twelve commands
                                      (active, failed and retired) are in the bank
48 same-bank CapsuleResps             firmware writes to free words of the bank
18 C2HData whose last beat waits      between the PDU's lookup and its commit: a post that links
24 to 44 cycles                       a new tail behind it, new links written by firmware into
                                      a command alone on its chain, or a post of its retired
                                      neighbour that unlinks that neighbour
40 same-bank headers-only commands,   a DMA stall of 150 cycles with posts to the bank during it
every second one an R2T and
CapsuleResp pair
24 two-beat C2HData of one command    a DMA stall of 150 cycles with posts to the bank
one C2HData whose last beat is held   new links for its command, then free words written until
about 5,600 cycles                    the bank has counted 256 changes, so only the view's age
                                      keeps the commit off the direct path
64 two-beat C2HData of one command    nothing, then again with posts and firmware writes; then
                                      four lanes each on its own command of the bank
40 C2HData of two commands taking     firmware writes new links into both, so each lookup merges
turns                                 the other command's commit in flight with a changed word
===================================== ==========================================================

Links are written only into commands alone on their chain, where links mean
nothing, and into the high half with the offset's top bits as they stand.
Offsets stay below 16 KiB, so a commit never changes the high half. Every
change is therefore in a field that the commits in flight do not touch, and
the outcome does not depend on which the bank serves first. The checks are
``direct_posts_during_same_bank_stream``, ``direct_sweep_during_same_bank_stream``,
``direct_firmware_during_same_bank_stream``, ``direct_changes_between_lookup_and_commit``
(at least three of each six changes completed before the PDU's last beat),
``direct_same_bank_stream_through_dma_stall``, ``direct_one_command_through_dma_stall``,
``direct_count_wrap_in_an_old_view``, ``direct_c2hdata_of_one_command``,
``direct_alternating_commands_with_link_writes`` and ``direct_both_commit_paths``.
Each also requires that the scoreboard saw no mismatch in its phase.

Every run starts with both resets at their minimum length and checks that
the first access after the fabric reset is taken, that core-side accesses
end with ERROR until STATUS[0] rises, and that ready rises no earlier than
2,048 cycles after the core reset. Throughout every run the bench checks
that no ready or valid output is high from the third rising edge of the
reset until 2,048 cycles after its release (the bench's reset pins reach
their synchronisers without delay, so no reset edge comes one edge later
there), that ``cmd_ready`` is low in the cycle after a post is accepted, that
valid outputs hold their payload until taken, and that no handshake output is
unknown after reset. Each run ends with all counters read and compared, and
with the check that every posted command ended exactly once unless it is
still active.

Figures
-------

The workload run prints the three figures that sign-off reads.

``lane_gbps``
  Accepted beats times 128 bits over the cycles of a window times
  ``period_ns``, for the slowest lane. The window is 60,000 cycles of the data
  phase after 4,000 cycles of warm-up. The source must be valid in every
  cycle of the window, which the run checks, so that the figure measures the
  lane and not the bench. One beat per cycle gives 140.81 Gb/s.

``header_pdu_cycles``
  Cycles per PDU of 64 back-to-back two-beat CapsuleResps on each of the
  four lanes at once, taken between the 16th and the 48th PDU of each lane
  from the cycles in which their last beats were accepted, for the slowest
  lane.

``lookup_cycles``
  LOOKUP_MAX of each lane, cleared first and read after 16 R2Ts on that lane
  alone, 20 to 30 cycles apart and one per bank, so that no other request
  takes the bank. The figure is the largest of the four. The specification
  gives 5 for an uncontended lookup, and the run checks that value.

The workload run also checks the post rate (``post_rate``): the cycles from a
post's acceptance to the cycle in which ``cmd_ready`` is seen high again,
averaged over every post of the run, must be at most 32, and none may be below
9. The bound on the average is the bench's own. The specification gives no
average, and a single post may take 36 cycles without contention. The chain
unit is the limit of the workload's command supply, so the run posts the
commands of its later phases before the data phase.

The headers run measures the headers-only rate in four ways, each as cycles
between the last beats of the 8th (16th with four lanes) and the last but 8th
(16th) PDU of a lane, for the slowest lane. The last of them
(``headers_four_lanes_random_slots``) gives each lane 96 back-to-back two-beat
CapsuleResps to distinct slots drawn at random over all 2,048, every command
posted before the first PDU, so that lanes meet on banks and a lane meets its
own previous bank.

Running the bench
-----------------

``make bench`` builds the bench in Verilator under ``build/bench/`` and runs
every entry with random initial values, printing each run's time and last
line; it fails if any last line is not ``BENCH PASS``. ``make
bench-four-state`` runs the same entries in the four-state simulator, whose
command is defined with the other tool commands (see ``tools/``). The
plusargs ``+seed=N`` (stimulus and clock phase), ``+verbose=N`` (1 events,
2 PDUs, 3 AHB cycles, 4 stream handshakes) and ``+limit=N`` (watchdog, in
core cycles) help when a run fails.

Results
-------

With direct commits in the RTL, all twelve runs of ``make bench`` pass in
Verilator with random initial values, and all twelve pass in the four-state
simulator (``make bench-four-state``), both with the direct-write checker
bound. The runs of sign-off's own bench, which has no checker, pass as well.
The headers run used to fail on its same-bank case, which now measures 2.000
cycles per PDU.

================================= ============= ============= ==========
measure                           run           target        measured
================================= ============= ============= ==========
``lane_gbps``                     workload      at least      140.81
                                                140.8
``header_pdu_cycles``             workload      at most 2.0   2.000
``lookup_cycles``                 workload      at most 5     5
post rate, cycles per post        workload      at most 32    31.2
                                                on average,
                                                none below 9
headers-only PDUs, one lane       headers       2.0           2.000
headers-only PDUs, four lanes     headers       2.0           2.000
on their own banks
same-bank CapsuleResps, one lane  headers       2.0           2.000
four lanes, random slots          headers       2.0           2.000
two-beat C2HData of one command   lookup        140.8 Gb/s    140.81
================================= ============= ============= ==========

Each run's commits, as its ``BENCH direct commits`` line gives them in
Verilator:

==================== ========= ==================
run                  direct    read-modify-write
==================== ========= ==================
workload             2,953     2,208
headers              1,324     338
lookup               578       396
errors               2,017     2,413
cmdcheck             695       704
ddgst                546       525
sweep                20        0
chains               2,100     0
queues               46        65
registers            2         1
resets               398       361
random, seed 7       634       223
==================== ========= ==================

In every run but resets, which resets the core in mid-traffic, the commits
granted by the banks equal the commits that the model expects. The
direct-commit stimulus of the headers run printed these figures, which it
does not check:

=========================================================== ===================
case                                                        measured
=========================================================== ===================
same-bank headers-only PDUs beside posts to the bank        2.625 cycles per PDU
same-bank headers-only PDUs beside a sweep of the bank      2.438 cycles per PDU
same-bank headers-only PDUs beside firmware writes          2.000 cycles per PDU
two-beat C2HData of one command, the bank to itself         140.81 Gb/s, 20
                                                            direct and 44
                                                            read-modify-write
two-beat C2HData of one command beside posts and firmware   128.74 Gb/s
writes
=========================================================== ===================

A post or a sweep that changes the bank makes every view in flight stale, so
those commits take two bank cycles and the stream falls behind while the
change lasts. A stream of one command makes only its first lookup, so its
views age together: after about 40 cycles its commits all take the slow path,
and the bank is then busy in every cycle. That keeps the line rate on a bank
of its own, but any other request to the bank slows the stream, as before the
direct path.

The same-bank CapsuleResps of the failing-input demonstration stop the run at
2,371.126 ns, in bank 0 word 1 (slot 0x010), where the copy holds
0x000080000011d83c and the commit assumed 0x000080000001d83c. Verilator stops
the run there, and the four-state simulator reports the same error and ends
the run with ``BENCH FAIL``.

The other two new checks were also seen to fail once, on copies outside the
repository. ``commits_at_the_banks`` failed in the sweep run (20 commits
granted, 21 expected) with a model that counted one commit twice, and a sweep
run with ``+direct_checker`` failed on a file list without the checker. The
window check of the direct-commit stimulus failed while its pauses were being
set, with none of four unlinks completed before the last beat.

The twelve runs take about 20 s together in Verilator on this machine, under
load, and about 45 s in the four-state simulator.

Mutants and coverage
--------------------

Sign-off draws its mutants in ``pve_lane`` (the bench's ``dut.u_lane0``) and
in ``pve_top``, 30 over all modules and 20 more in control logic, and counts
a mutant as caught when a run fails or hangs. The first figure of each pair
below is from the whole sign-off runs s07 (lane) and s08 (top), the second
from the command's bench, coverage and mutant checks on the present bench,
with the same draw. The release runs s10 (lane) and s13 (top) read the same
second figures.

========== ================ ================ ================ ================
level      mutants, all     mutants, control lines            branches
           (bar 26 of 30)   (bar 14 of 20)   (bar 90%)        (bar 90%)
========== ================ ================ ================ ================
pve_lane   26, then 29      16, then 16      99.7%, then      99.6%, then
           of 30            of 20            99.7%            99.1%
pve_top    28, then 29      16, then 17      99.3%, then      99.1%, then
           of 30            of 20            99.3%            98.9%
========== ================ ================ ================ ================

Both branch figures fell by two branches that the runs of s07 and s08
reached by chance and the present runs miss: a clear of LOOKUP_MAX in the
cycle in which a lookup ends (``lane_ctl``), and a write to a queue context
that waits while a PDU reads the same bank (``lane_qctx``). We take the cause
to be that the new digest errors and PDUs draw the random stream
differently, and no test aims at either.

The clock gates of release 1.1 (run record p02) were first drawn at both
levels. On the gated lane RTL the lane's control draw fell to 12 of 20
against its bar of 14, and to 13 of 20 with three more random and error runs
of the bench and the command's time-outs tripled. Three of its survivors
had been settled by the command's own analysis at release 1.0 and are
undecided within its proof time on the gated RTL (two idle reads of the
context table, set aside at 1.0, and the header unit's ``check_valid`` stuck
at 1, proved equivalent at 1.0), and no port shows them. A fourth, new in the
write of the one-bit FIFOs, was caught only by the separate pad bench of 1.1,
which a release does not count (its spaced run is now part of the sign-off
bench; see Bench of release 1.2). A change for power must keep the mutant bars, so the
lanes keep the RTL of release 1.0, and only the top's gates were taken, with
the top's SRAM gates beside the wrappers so that the wrappers stay as the
lanes use them. On that RTL (the top's gates, the lanes of 1.0) the
command's bench, coverage and mutant checks read:

========== ================ ================ ================ ================
level      mutants, all     mutants, control lines            branches
           (bar 26 of 30)   (bar 14 of 20)   (bar 90%)        (bar 90%)
========== ================ ================ ================ ================
pve_lane   29 of 30         16 of 20         99.7%            99.1%
pve_top    29 of 30         17 of 20         99.3%            98.8%
========== ================ ================ ================ ================

The lane's figures are those of release 1.0, whose RTL and bench it keeps
(s10); the top's come from the run that checked the change (run record
p02). The top's survivors are argued below.

Release 1.1 kept a separate pad bench, whose spaced run checked pad verdicts
of back-to-back C2HData PDUs and whose burst run of 48 fatal PDUs showed the
lane's stall as a listed miss. Both are now tests of the sign-off bench
(``pad`` and ``burst``), and release 1.2 mends the stall; the section Bench
of release 1.2 below gives the details.

Each kind of fault below was once left by a surviving mutant, and the
command's mutant check counted that mutant as caught by the run named beside
it once the test was in. The last six were also put by hand into a copy of
the RTL, where the named test failed, while it passes on the RTL:

================================================ ==================================================
fault                                            caught by
================================================ ==================================================
header digest never failing in lane 0            errors: a header digest failure on a C2HData in
                                                 lane 0, with its command ID
AHB decode of chain words aliasing CCTX          registers: command context and chain word of one
                                                 index written and read back
lane event queue storing an event that it        ddgst: bursts of DDGST events with the event port
also passes straight on                          held low
first stage of the fabric reset synchroniser     resets: a write at the first edge after the
never reset                                      release must not be taken
lane merge of an in-flight commit's state, and   random and resets runs, whose stimulus changed
the register of the last PDU that named a        with random bytes past PLEN in short PDUs and
command (lane level)                             noise on idle inputs
bit 13 of the offset that a PDU with no lookup   lookup: one command's C2HData back to back across
takes from the PDU before                        8 KiB
bit 17 of the data digest's last-beat index      lookup: a C2HData of more than 2 MiB with a good
                                                 digest (the run used to send it with a bad one,
                                                 which the wrong beat count leaves bad)
the slot of the last PDU that named a command    cmdcheck: a PDU of another slot with the same
taken in cycles without a header, so that a      queue and CID[15:11], with a pause after its
PDU skips its lookup on another command's view   first beat
a commit in flight dropped from the lane's       lookup: revisited slots in C2HData with a far PDO,
table before every lookup that read the old      whose match waits for the pad check
word is matched
the quarantine mark of lane 3 counted down in    errors: a C2HData with a far PDO right behind each
every cycle, not at each verdict                 fatal PDU, which must be dropped
a bank's round robin restarting from the first   lookup: round robin at each bank
requester after an idle cycle
================================================ ==================================================

Mutant survivors
~~~~~~~~~~~~~~~~

These survivors of s07 and s08 have no test. For three of them no behaviour
at the ports can differ:

* The receive register of ``lane_rx`` loading in every cycle, not only when
  a beat is issued. Its readers (header capture, data digest and delay line)
  take it only in a cycle with ``beat_valid`` high, and ``beat_valid`` is
  high exactly when a beat was issued in the cycle before, when both load the
  same beat. The register differs only while ``beat_valid`` is low, and
  nothing reads it then.
* The release queue of ``lane_cmd`` never reporting full. A token is written
  for a PDU that has been issued and has not left, and read when it leaves,
  and while a PDU waits for its token the queue holds fewer tokens than PDUs
  in flight. The receive side stops issuing at 15 PDUs in flight and the queue
  has 15 entries, so it is never full when a token is written.
* The post register of ``top_cmdin`` held for one more cycle after the chain
  unit takes the post (``~post_take`` inverted). ``cmd_ready`` is high only
  when the chain unit will be idle with no job waiting, so a post is always
  taken in its first cycle and the register's hold never acts. The fault only
  keeps ``post_valid`` high in the next cycle, in which the chain unit is busy
  with that post and ignores it, and ``cmd_ready`` is low then anyway.

Two change only which path a commit takes, which the specification says no
port shows:

* The age of the last verdict's view stuck old (``lane_cmd``). A PDU uses
  that view only when its match ran beside the verdict before it and names
  the same slot without having skipped its lookup. A PDU right behind one of
  the same command skips its lookup, so such a PDU can commit only after
  firmware changed the word in between, and then its change count is stale
  and the commit reads the word anyway.
* The age of a looked-up word that waits for its verdict not restarted when
  the word is written (``lane_cmd``, lane 3). A waiting word can only seem
  older than it is, so some direct commits become read-modify-writes with
  the same outcome. The same-bank headers-only streams, whose rate needs
  direct commits, take their words straight from the response register, and
  no target covers the streams whose words wait.

Three change only timing, in cases for which the specification gives no
rate or latency (the first item holds two of them):

* The direct entry of ``lane_outq`` turned off in front of the commit port,
  so that every commit leaves a cycle later, and the hold for the lane's own
  lookup ignored when the queue refills the register. The second lets a
  queued commit take a bank just ahead of the lane's own lookup, which makes
  that lookup longer. The specification bounds only an uncontended lookup.
* Every beat, not only a first beat, waiting for the PDU credits of
  ``lane_rx`` (lane 2). ``rx2_ready`` then falls in some cycles while 15 PDUs
  or 12 verdicts are pending, which happens only while the DMA or a bank
  holds the lane back. Every beat still arrives.

One changes an output where the specification leaves it open:

* ``dma0_poison`` cleared when the output register of ``lane_tx`` empties,
  where the RTL keeps the last beat's value. It changes the port only while
  ``dma0_valid`` is low, where a stream's payload has no meaning. The bench
  judges the payload only with ``valid`` high, and a check that asked for
  poison 0 while ``valid`` is low would fail the RTL.

Coverage leaves unreached a firmware queue-context access that must wait for
the context table (``lane_ctl``), the two branches above, a chain unit branch
on an empty chain word and one on a pending event (``top_chain``), and four
case defaults that no input reaches.

What is not covered
-------------------

* Scan shift and ``test_mode``. They are held at 0 here, and the shift
  simulation is a separate script.
* Timing of the event queue's round robin, of the crossbar's arbitration
  (other than the order of lanes' lookups meeting at a bank, which LOOKUP_MAX
  shows) and of commits against lookups. The bench checks the outcome of
  each, not the cycle in which it happens.
* The payload of a dma stream while its ``valid`` is low, which the
  specification leaves open.
* A post racing a sweep of the same queue is checked only for consistency,
  since either outcome is allowed, and only for free slots.
* Firmware writes to a context while a PDU of the same queue or command is
  in flight, other than the one case of a write between a lookup and its
  commit.
* QCTX bit 7, reads of QBUF_POP, and chain words with nonzero bits
  [38:24], which the specification leaves open.
* The value of LOOKUP_MAX when a clear meets a measurement. The bench checks
  only that it stays within 8 bits.
* Whether a PDU right behind one of the same command skips its lookup. The
  bench checks what the PDU sees, which is the same either way outside the
  free orders, and not the lookup itself.
* A reset edge one edge late, which the bench's reset pins, without delay
  to their synchronisers, never give. Those edges rest on the synchronisers
  and the constraints' 800 ps bound.
* The longest post. The workload checks only the average against 32 cycles
  and the shortest post against 9. Single posts take up to about 42 cycles
  there, while lane commits hold the banks.
* Direct writes in sign-off's runs. Its bench does not list the checker, and
  a flat netlist has no ``top_bank``, so there only the outputs are compared.
* A direct commit that should have been a read-modify-write but finds the
  word unchanged writes the right word, so the checker cannot see it. The
  checker sees only wrong data, not a wrong choice of path.
* The change count itself. The held view reaches a wrapped count only if the
  bank counts exactly the 256 firmware writes of that phase, one change each,
  while the last beat is held. The bench cannot read the count, so if another
  change reached the bank then, the case would still pass without having
  tested the wrap.
* The rates of the direct-commit stimulus beside posts, sweeps and firmware
  writes to the same bank, which are printed and not checked. The workload
  and headers runs measure the rate targets, and no target says what a change
  of the same bank may cost.

Bench of release 1.2
--------------------

Release 1.2 mends the lane's quarantine marks. In 1.1 a mark was held until
its context write had been issued and every PDU issued up to then had been
matched, and a third fatal PDU waited for a free mark in the decision stage,
where it kept those PDUs from being matched. The lane then stopped taking
beats for good. In 1.2 a PDU learns that a mark covers it either when it is
issued, from the marks whose write is still to come, or when a mark is taken,
from a 12-entry record of the PDUs issued and not yet matched. A mark is
freed as its write is issued. The PDUs that are dropped are the same as in
1.1 wherever 1.1 did not stop. Two more changes touch the sweep request. The
lane now counts down, for each request, the commits and events still open
ahead of it, and the top takes a lane's request only while none of that
lane's events waits in the event queue's input register. The changes are an
ECO, so the bench changes below are applied with the RTL changes as a patch,
and the sources of 1.1 stay as they were.

Runs
~~~~

Sign-off still takes at most twelve runs a level, so two entries of each list
now run two tests in sequence after one reset, with the names joined by
``+``. The test of release 1.1 comes first in each, with its stimulus,
checks and figures unchanged (the ``CHECK`` lines of ``errors`` and of
``sweep`` read the same alone and in front of the new test), and the new test
starts from the state that it leaves. Each test keeps its own watchdog limit,
counted from its first cycle. The two levels differ in one entry.

=================================== ===== ===== ========================================
entry                               lane  top   new test
=================================== ===== ===== ========================================
``+test=errors+pad``                yes   yes   spaced pad errors on lane 0
``+test=sweep+burst``               yes   no    fatal bursts on lane 0
``+test=sweep+burst_all_lanes``     no    yes   fatal bursts on all four lanes at once
=================================== ===== ===== ========================================

The other ten entries are those of release 1.1. ``make bench`` and ``make
bench-four-state`` run all thirteen entries of both lists.

New tests
~~~~~~~~~

``pad``
  112 C2HData PDUs back to back on lane 0, each of HLEN 24, PDO 32 and
  DATAL 16 (three beats). Every seventh has 0x5A in one pad byte and a queue
  of its own, and the others are good data of one command. Each event, kept
  header, SWEEP_DONE and dma beat is compared with the model. The headers are
  then read and freed, and the queues released. The pad bench of 1.1 sent 48
  such PDUs. Seven is prime to every FIFO depth of the lane (12 and 16), so
  112 PDUs put a pad error into each entry of a per-PDU FIFO wherever its
  pointers stand when the test starts, which after an earlier test in the run
  is not known.

``burst``
  First 48 fatal PDUs back to back on lane 0, each on its own queue: odd ones
  with a pad error, even ones a C2HData naming a free slot (CMD). Then three
  rounds on 24 queues, each with an active command and at times a failed and
  a retired one on its chain, so that the sweeps raise ABORT events. In the
  first two rounds the fatal PDUs come zero to two PDUs apart and each is
  followed, zero to three PDUs later, by one or two PDUs of its queue, which
  must be dropped. Good PDUs of four commands fill the gaps, some with PDO
  160 to 255 so that their verdict waits for the pad check. The first round
  runs at full rate, and the second with the event port and ``dma0_ready``
  stalled at random. In the third round each fatal PDU comes alone and is
  followed by a PDU of its queue after 0 to 11 idle cycles, so that the later
  PDU is issued before the fatal verdict, in its cycle, between it and the
  context write, and after the write. After each round firmware reads every
  header and releases every queue. Last come two cases of a fatal PDU whose
  event waits in the lane behind two DDGST events of the lane. In the first,
  lane 1 fills the event queue while twenty later commits of lane 0 are
  answered, then traffic stops and the port opens, and the sweep must still
  run. In the second, lanes 1 to 3 keep the queue full while the port takes
  one event in four cycles, so that lane 0's events enter the queue one
  round-robin turn apart, and no ABORT of the sweep may come before the
  fatal event.

``burst_all_lanes``
  Twelve fatal PDUs on each of the four lanes at once, among the lanes' own
  traffic (the workload's generator, with posts) and PDUs of two commands per
  lane, with later PDUs of each fatal PDU's queue as in ``burst``. In the
  first two rounds ``evt_ready`` is held low for 100 to 400 cycles and high
  for 50 to 250, over and over, so that the event queue fills and the lanes'
  event ports back up. The third round is the one-at-a-time round of
  ``burst``, on all lanes at once, with the event port open. Meanwhile
  firmware reads and frees headers and releases each queue after its
  SWEEP_DONE, posts a new command to it and sends that command a data PDU.
  Then each lane in turn takes a fatal PDU while the event queue is full of
  another lane's DDGST events, and its event must come out before its
  sweep's ABORT events (``burst_all_lanes_event_before_its_sweep``). At the
  end the lanes run the workload's mix with the source valid in every cycle,
  and a window of 3,000 cycles must show one beat per cycle on every lane
  (``burst_all_lanes_full_rate_after``).

The order of good traffic is checked by the scoreboard, PDU by PDU on each
dma stream. The specification gives no rate for a lane that meets fatal PDUs
or a held event port, so the rate during the rounds is printed (``INFO``) and
only the rate afterwards is checked.

Every burst test watches the lanes. A lane that offers a beat for 2,000
cycles with the event port open without taking it has stopped, and the run
ends at once with a message that names the lane, the PDUs of the test it took
and its last beat. The count pauses while the bench holds ``evt_ready`` low.
The longest wait seen with the port open is printed at the end of each test
(14 cycles in ``burst`` and 70 in ``burst_all_lanes`` in ``make bench``).

Quarantine as firmware sees it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps a header when its PDU is offered, and the lane writes it when
the PDU leaves the delay line, so while PDUs arrive firmware reads only as
many entries as LANE_STATUS counts, each against the model's entry at the
head, and frees each with QBUF_POP. LANE_STATUS must never count more entries
than the model holds.

Firmware releases a queue only after its SWEEP_DONE, as the interface
specification (section Chains, posts and the sweep) requires, and the bench
now fails any release made before the sweep of the queue has ended. What a
release during the sweep does is not specified, so no test makes one. A
release also meets the free order of a PDU's context read against a firmware
write of the same word, so during the bursts firmware releases a queue only
once PDU_COUNT has reached the count at the queue's last PDU. The model marks
each PDU with that count (``lane_count``). The quarantine rule itself (a PDU
after a fatal PDU of its queue is dropped, and every fatal PDU raises its
event and its queue's SWEEP_DONE) was already in the model.

Pad bench folded in
~~~~~~~~~~~~~~~~~~~

The pad bench (``tb/pve_pad_tb.sv``) had its own copy of the harness. Its
spaced run is now the ``pad`` test and its burst run the first part of
``burst``, and the file and its make rules are gone. ``make test-bench-pad``
now stands in ``tb/bench.mk``. It builds the bench on a copy of the RTL in
which entry 3 of every one-bit FIFO of the lane is written in every cycle,
runs ``+test=pad`` alone and requires ``CHECK pad_spaced FAIL``. The test
runs alone because the ``errors`` test before it in the list already stops
on that fault. Its first mismatch is the one that the pad bench showed, PDU 3
reporting CMD instead of PAD::

    MISMATCH ... lane 0 event of pdu 3: expected code 9 queue 064 cid eebf detail 00 got code 10 queue 064 cid eebf detail 00
    test-bench-pad: the spaced pad check failed on the changed FIFO, as it must

The target of 1.1 edited the FIFO of the clock-gate trial, whose write
enable the release RTL does not have, so on the RTL of release 1.1 it found
nothing to change and stopped without running the check. The new target
writes the same fault into the FIFO as it now stands.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ================================================== ============================================
file                       change                                             reason
========================== ================================================== ============================================
``tb/pve_tb.sv``           ``run_test`` splits the test name at ``+``, runs   twelve runs a level must hold the new tests,
                           the tests in order, and sets each test's watchdog  and no limit of a 1.1 test grows
                           limit from its first cycle (``test_limit``)
``tb/pve_tb.sv``           tests ``pad``, ``burst``, ``burst_all_lanes`` and  the fix, the folded pad checks and the
                           their helpers, with constants and ``burst_queue``  firmware side of a quarantine
                           at the module level
``tb/pve_tb.sv``           ``stall_step`` and ``watch_lanes``, called from    a stopped lane fails at once with a clear
                           the per-cycle step                                 message, not at the watchdog
``tb/pve_tb.sv``           ``release_queue`` fails a release made before the  firmware's release rule, checked on every
                           queue's sweep has ended                            release of every test
``model/pve_ref_pkg.sv``   ``pve_pdu.lane_count``, set by ``process_pdu``     the PDU_COUNT at which firmware may release
                                                                              the PDU's queue
``tb/bench.mk``            ``BENCH_RUNS`` holds the thirteen entries of both  ``make bench`` runs what sign-off runs
                           lists
``tb/bench.mk``            run names printed 28 characters wide               the merged names are longer
``tb/bench.mk``            ``test-bench-pad`` on ``pve_tb``, with the fault   the pad bench is gone, and the old edit
                           written for the present FIFO                       matched no line of the release RTL
``scripts/power.mk``       ``bench-pad`` and ``test-bench-pad`` removed       moved to the bench
``tb/pve_pad_tb.sv``       removed                                            folded into ``pve_tb``
``designs/pve_lane.json``  ``+test=errors+pad`` and ``+test=sweep+burst``     the lane's own burst, within twelve runs
``designs/pve_top.json``   ``+test=errors+pad`` and                           the top's burst, within twelve runs
                           ``+test=sweep+burst_all_lanes``
========================== ================================================== ============================================

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

On the RTL of release 1.2, all thirteen entries of ``make bench`` pass in
Verilator, with random initial values and the direct-write checker bound,
and all thirteen pass in ``make bench-four-state``. ``make test-bench-pad``
passes, since the pad check fails on the changed FIFO.

On the RTL of release 1.1, ``errors+pad`` passes and both burst entries fail
in their first part with the lane-stop message::

    sweep+burst            lane 0 stopped taking beats: a beat offered for 2000 cycles with the event port
                           open, 12 PDUs of the test taken, the last at cycle 18031
    sweep+burst_all_lanes  lane 1 stopped taking beats: ... 15 PDUs of the test taken, the last at cycle 26187
                           lane 3 stopped taking beats: ... 10 PDUs of the test taken, the last at cycle 26169

Faults were also put by hand into copies of the RTL of release 1.2, and each
was caught by at least one level's burst entry:

============================================ ============================================== ==================================================
fault                                        ``sweep+burst`` (lane)                         ``sweep+burst_all_lanes`` (top)
============================================ ============================================== ==================================================
no compare at issue with the marks whose     fails, ``burst_mixed_through_stalls``          fails, ``burst_all_lanes_mixed_round0``
write is still to come
no compare at issue with a mark taken in the fails, ``burst_follower_at_each_distance``     fails, ``burst_all_lanes_mixed_round0``
same cycle
no scan of the issue record when a mark is   fails, ``burst_mixed_through_stalls``          fails, ``burst_all_lanes_mixed_round0``
taken
bit 1 of the sweep request's count of unsent fails, ``burst_sweep_behind_slow_event_port``  passes
events stuck at 0
the sweep request timed by differences of    fails, ``burst_sweep_behind_held_event``       passes
free-running counts, as in release 1.1
the top of release 1.1, which takes a sweep  passes                                         fails, ``burst_all_lanes_event_before_its_sweep``
request while the lane's event still waits
in the event queue's input register
============================================ ============================================== ==================================================

In the lane's entry the same-cycle compare is reached only by the
one-at-a-time round, and the mixed rounds alone passed on that copy. The
stuck bit of the sweep request's count was the one new survivor of the
lane's sign-off run before the slow event port case was written (28 of 30
caught). On the top of release 1.1 the sweep's first ABORT left one cycle
before the lane's TERMREQ event on lanes 0, 1 and 2 (queue 0x0dc at cycle
98170, 0x2dc at 104147 and 0x4dc at 108001), against the rule of the
interface specification (section Events) that a fatal PDU's event precedes
its sweep's ABORT events.

Sign-off's design, bench, coverage and mutant checks on the RTL of release
1.2 (``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants
-j 2``):

========== ================ ================ ================ ================ ===========
level      mutants, all     mutants, control lines            branches         bench runs
           (bar 26 of 30)   (bar 14 of 20)   (bar 90%)        (bar 90%)        together
========== ================ ================ ================ ================ ===========
pve_lane   29 of 30         16 of 20         99.75%           99.38%           18.2 s
pve_top    29 of 30         17 of 20         99.35%           98.98%           25.1 s
========== ================ ================ ================ ================ ===========

The lane's five survivors and the top's four are faults argued under Mutant
survivors above. In the lane they are the receive register loading in every
cycle, the release queue never full, the age of the last verdict's view stuck
old and the two of ``lane_outq``. In the top they are every beat waiting for
the PDU credits of lane 2, ``dma0_poison`` cleared when ``lane_tx`` empties,
the post register of ``top_cmdin`` and the age of a waiting word of lane 3.
The run times together are sign-off's own figure (``rtl_simulation_s``).
The machine ran other jobs at the same time, so the wall times below vary
from run to run, and the top's add up to more than that figure.

Each run's wall time in sign-off's bench check of the same runs:

============================== ========= =========
run                            lane (s)  top (s)
============================== ========= =========
``workload``                   2.38      2.30
``headers``                    0.98      0.98
``lookup``                     4.01      6.97
``errors+pad``                 1.81      4.00
``cmdcheck``                   0.57      1.44
``ddgst``                      0.67      0.72
``sweep+burst``                1.85
``sweep+burst_all_lanes``                4.09
``chains``                     2.06      3.24
``queues``                     0.73      1.49
``registers``                  0.45      0.89
``resets``                     2.56      6.28
``random +seed=7``             0.38      0.51
sum                            18.44     32.92
============================== ========= =========

Open points
~~~~~~~~~~~

* Release 1.2 and 1.3 left open when a kept header can be read relative to
  its PDU's event, and with the DMA stalled an event reached firmware well
  before its header. Release 1.4 specifies it (interface specification,
  section Quarantine buffer), and the ``ddgst`` run checks it on the patched
  copy (see Bench of release 1.4). The bursts still read only what
  LANE_STATUS counts.
* What a release before SWEEP_DONE does is not specified and not tested.
* The rate of good traffic while fatal PDUs pass, or while the event port is
  held, has no target and is only printed.

Lane unit checkers
------------------

Some faults in a lane change nothing that leaves the block. The context
table may be read once too often, a register may load in cycles in which
nobody reads it, or a commit may take a bank one cycle ahead of our own
lookup. The scoreboard sees none of these, and sign-off's mutant draws have
left survivors of exactly this kind (run record p02, and the draw below). So
``make bench`` also binds a set of checkers, by module name, into the units
of every lane. They stand in ``tb/pve_lane_checks.sv`` and, like the
direct-write checker, only ``tb/pve_tb.f`` lists them.

Each checker looks at its unit's ports and, for the two memories, at the
macro pins (``ce_in``, ``we_in``, ``addr_in``, ``wd_in``), and never at a
register inside a unit, so that clock gates added inside the units leave it
valid. It keeps a model of what the unit has been asked to do and judges
every cycle after the unit's reset against it. A broken rule is an
``$error`` that starts with ``lane check`` and the rule's name, with the
instance, the time and both values. Verilator stops the run there. The
four-state simulator goes on after an ``$error``, so the checkers print
``BENCH FAIL`` with their failure count after the bench's own last line.

============================= ================================================================
checker, bound into           rules (names as in the messages)
============================= ================================================================
``lane_fifo_check``,          ``fifo_order``: a popped head is the oldest entry pushed.
every ``lane_fifo``           ``fifo_flags``: ``empty`` and ``full`` follow the count.
                              ``fifo_underflow``, ``fifo_overflow``: no pop when empty and no
                              push when full, since these FIFOs are sized by the issue limits
                              and have no full check. Judged in cycles with a push or a pop.
``lane_outq_check``,          ``outq_order``: entries reach the output register in push order,
every ``lane_outq``           and ``next_data`` is the oldest. ``outq_load``: the register is
                              loaded in every cycle in which it is free, an entry waits and
                              ``hold`` is low, and in no other. ``outq_flags``: ``full`` is
                              high exactly when four entries wait behind the register.
                              ``outq_overflow``: at most four entries wait.
``lane_rx_check``             ``rx_ready``: no ``rx_ready`` before the contexts are ready.
                              ``rx_beat``: the beat register carries the accepted beats in
                              order, and ``issue_first`` marks each first beat with its qid.
                              ``rx_hold``: the beat register loads only at an issue.
                              ``rx_credits``: at most 28 beats, 15 PDUs and 12 verdicts in
                              flight. ``rx_buffer``: no beat is accepted while three accepted
                              beats wait for their issue (see Weaknesses).
``lane_hdr_check``            ``hdr_capture``: ``header0`` and ``header1`` load at the first and
                              second beat of a PDU and at no other beat. ``hdr_lookup``: one
                              lookup push a PDU, at its second beat, with its qid.
                              ``hdr_record``: ``record_push`` two cycles after the lookup push,
                              and the record's fields (all but the code, which follows the
                              header digest result) hold between records.
``lane_qctx_check``, at the   ``qctx_clear``: while the table is cleared, only zero writes.
four macros of ``lane_qctx``  ``qctx_pdu_read``: a PDU read of bank qid[1:0], word qid[8:2],
                              at the edge after ``issue_first``, and its word in ``pdu_word``
                              two cycles later. ``qctx_engine``: every other access belongs
                              to the open quarantine mark or firmware access, to its queue's
                              word, with one read and then, for a mark or a write, one write.
                              ``qctx_data``: the written word is the read word with bit 1 set
                              or with the one half replaced, and a firmware read returns its
                              half. ``qctx_mark``: a mark is held with its qid until its write
                              is issued.
``lane_qbuf_check``, at the   ``qbuf_sram``: one write for each kept header, at the ring's
macro of ``lane_qbuf``        tail, holding bytes 0 to 27 and the verdict word, one read for
                              each accepted firmware read, and no other access.
                              ``qbuf_read``: a read waits for a cycle without a header write
                              and is answered three cycles after it is taken, with the
                              entry's word. ``qbuf_count``: ``used``, ``head`` and ``dropped``
                              follow the ring.
``lane_dly_check``            ``dly_order``: beats leave in the order written. ``dly_hold``: the
                              output register changes only when a beat moves into it.
``lane_cmd_check``            ``port_hold``: the lookup, commit, sweep and event ports hold
                              their payload until it is taken. ``cmd_bank``: no commit enters
                              its register at the edge at which a lookup to the same bank
                              enters the lookup register (lane design notes, section Verdict
                              and command client).
============================= ================================================================

Failing inputs
~~~~~~~~~~~~~~

``make test-lane-checks`` builds the bench once on copies of the lane units
with faults planted by ``tb/plant_lane_faults.sh``. Each fault stays off
unless the run names it (``+fault=NAME``). The script applies every edit of
a fault on its own and stops when one of them changes nothing, since a
fault with several edits could otherwise lose one (to an earlier fault's
edit of the same line, say) while the others still show. ``make
test-plant-faults`` runs it on a copy of the lane sources in which the rx
buffer's full output drives another net, and passes only when the script
stops on the fourth edit of ``rx_beat_dropped``, which would otherwise have
left that fault's ``buffer_full`` undriven. The target runs the headers test
with no fault, which must pass, and then each fault with one test, whose
first ``lane check`` message must name the rule given below. The second
fault runs again in the four-state simulator. On the RTL of release 1.3
the run without a fault passed, and each of the 29 faults failed its run on
its rule, in four states too. The last column gives the same run with the
same fault and without the checkers. For the last five rows that run was
made on a second build of the same planted copies, with
``tb/pve_lane_checks.sv`` taken out of the file list.

============================= ========== =================== ===========
fault                         run        first rule          bench alone
============================= ========== =================== ===========
context table read again      registers  ``qctx_engine``     passes
after an engine read
header checks load in every   headers    ``hdr_record``      passes
cycle
entry 3 of the one-bit FIFOs  pad        ``fifo_order``      fails
written in every cycle
quarantine buffer macro       queues     ``qbuf_sram``       passes
enabled by a pop
request queues never load     headers    ``outq_load``       passes
straight from a push
request queues refilled       headers    ``outq_load``       passes
while ``hold`` is high
beat register loads in every  headers    ``rx_hold``         passes
cycle
commit loaded beside our      headers    ``cmd_bank``        passes
lookup to the same bank
delay line entry 5 never      headers    ``dly_order``       fails
written
``header1`` not captured      headers    ``hdr_capture``     fails
lookup pushed at first beats  headers    ``hdr_lookup``      fails
PDU word from the other bank  headers    ``qctx_pdu_read``   fails
of a pair
mark sets bit 2, not bit 1    errors     ``qctx_data``       fails
clear writes bit 0            registers  ``qctx_clear``      fails
pop of an empty ring moves    queues     ``qbuf_count``      fails
its head
firmware read answered a      queues     ``qbuf_read``       fails
cycle early
delay line output reloaded    ddgst      ``dly_hold``        fails
while it waits
13 verdicts allowed           headers    ``rx_credits``      passes
beat register takes a wrong   headers    ``rx_beat``         fails
qid
FIFO full with one entry      headers    ``fifo_flags``      fails
sweep request reloaded while  queues     ``port_hold``       fails
it waits
answer FIFO popped when       headers    ``fifo_underflow``  fails
empty
request register refilled     headers    ``outq_order``      fails
with the push data
``rx_ready`` high while the   headers    ``rx_ready``        passes
table is cleared
``rx_ready`` a cycle late     headers    ``fifo_overflow``   fails
(from the occupancy before
the cycle's beats)
``rx_ready`` a cycle late,    headers    ``rx_buffer``       fails
and a beat that finds the
buffer full dropped
request queues report room    headers    ``outq_flags``      passes
while the register is free,
even under ``hold``
final verdict does not wait   queues     ``outq_overflow``   fails
for room in the event queue,
which drops the entry
a new mark's qid written      queues     ``qctx_mark``       fails
over the mark that waits for
its write
============================= ========== =================== ===========

Every rule now has a failing input. The last five faults reach their rules
through buffers that do fill in the bench: the input buffer while the issue
credits hold beats back, the commit queues in the headers run and the event
queue in the queues run. None of them needs the limit of 15 PDUs in flight,
which no run of the bench reaches. With that limit raised to 16 in a copy of
``lane_rx``, each of the bench's tests passed once with the checkers bound,
because the limit of 12 verdicts binds first. So the PDU part of
``rx_credits`` still fails on no input.

The faults for ``rx_buffer`` and ``outq_overflow`` keep the extra beat or
entry out of the unit's FIFO. Where the FIFO takes it, its own
``fifo_overflow`` fires first. With the late ``rx_ready`` alone that happens
two cycles before ``rx_buffer`` fires. In a probe build of the event queue
overrun in which the queue keeps the entry, both rules fired at the same
edge of the queues test and Verilator printed ``fifo_overflow`` first. So
these two rules add something of their own only for a unit that guards its
FIFO.

Some of the faults also fail other runs, and not always on the same rule.
The dropped beat fails the sweep and random runs on ``rx_beat`` first,
because there a beat is issued before a second beat too many arrives (see
Weaknesses). The request queue fault passes the bench alone because, in the
headers run, no commit was pushed in a cycle in which ``hold`` kept the
refill back. With Verilator's error limit raised, that run gave 129
``outq_flags`` failures in the commit queues of the four lanes and no other
lane check failure.

Sign-off and the mutant draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's configurations do not list ``tb/pve_lane_checks.sv``. With the
file in the lane's bench list, the command's design check fails on each of
its eight bind statements::

    fail bench/inside: 8 places where the bench reaches inside the design: tb/pve_lane_checks.sv:... bind lane_fifo, ...

The mutant check could not use the checkers either. It builds ``pve_lane``
as one flat module, in which none of the units is a module of its own, so a
bind by unit name attaches to nothing there, and Verilator says nothing about
it. We ran the command's lock, design, bench, coverage and mutant checks on
the lane at ``a0a9174``, once as configured and once with the file added to
the lane's bench list (``-j 2`` on two cores). Both draws gave every mutant
the same verdict, and none of the checkers was compiled into the second
draw's mutant bench:

=================== ============= ================= ========= ========== ==============
lane bench list     mutants, all  mutants, control  lines     branches   RTL simulation
=================== ============= ================= ========= ========== ==============
as configured       29 of 30      16 of 20          99.75%    99.38%     18.0 s
with the checkers   29 of 30      16 of 20          99.75%    99.38%     24.1 s
=================== ============= ================= ========= ========== ==============

The second run fails on its design check and is not a sign-off figure. Its
five survivors are those of release 1.2 (see Mutant survivors). Three of
them are faults that ``make test-lane-checks`` plants: the receive register
loading in every cycle (``rx_hold``), the commit queue ignoring ``hold`` when
it refills (``outq_load``), and the direct entry turned off (``outq_load``,
planted in both of the lane's queues, where the mutant sits in the commit
queue alone). The checkers say nothing about the release queue never
reporting full or the age of the last verdict's view stuck old. The two idle
reads of the context table and the stuck ``check_valid`` of run record p02
were set aside or proved equivalent by the command in this draw, and the
planted ``qctx_extra_read`` and ``hdr_check_every_cycle`` faults are of the
same kind. The sign-off figures therefore remain those of the bench alone,
and a gated lane whose draw leaves such survivors has no help from these
checkers at sign-off.

The RTL simulation time is the command's own figure for the twelve runs.
In ``make bench`` the thirteen runs took 29.4 s without the checkers and
33.5 to 35.1 s with them, on two cores of a loaded machine. ``make
bench-four-state`` passed all thirteen runs with them in about 42 s.

Weaknesses
~~~~~~~~~~

* Nothing checks that the checkers are bound. A unit renamed in the RTL
  leaves its checker out without a word, while a renamed generate block or
  macro instance (``gen_bank[N].u_sram.u_macro``, ``u_sram.u_macro``) stops
  the build.
* The FIFO checker compares a head only when it is popped, so a stray write
  into an entry shows only once that entry leaves.
* ``rx_buffer`` is one beat loose. The input buffer has two entries, but
  the rule fires only when a beat is accepted while three wait, so the
  first beat that overruns the buffer passes it. In the headers run with
  the dropped beat it fired on the second beat too many, two cycles after
  the first. Where a beat is issued in between, ``rx_beat`` reports the
  lost beat instead, once its place in the order comes up. Failing on more
  than two waiting beats in any cycle would catch the first one, a cycle
  after it arrives. The rule is left as written.
* The rules were written on the RTL of ``a0a9174`` and hold on the lane's
  clock-gated RTL too (``fbb73dd``), which writes some free FIFO entries
  without a push: there ``make bench`` passed all thirteen runs with the
  checkers bound, and ``make test-lane-checks`` failed every planted fault
  on its rule and passed the run without one.

Proofs of undecided mutants
---------------------------

On the clock-gated lane the command's mutant check left three control
mutants undecided until the test enable was held (see below): its proof of each runs on the whole lane within a fixed
20 s of CPU time and ends without an answer (run record g01). Two make bank
2 of the context table read in cycles without an access, and one makes the
header unit's data-offset check register load in every cycle. No port of the
block shows them, so no run of the bench can catch them, and the checkers
above cannot count at sign-off. ``make mutant-proofs`` proves each of them
on its own unit instead (``tests/proofs``): a miter of the unit and its
mutant, written from the RTL at build time, both from the same reset, with
the clock gates as the cell behaves and each SRAM access returning a word
that both copies share when they read the same address in the same cycle,
which the miter's check that both copies write alike makes sound. The
bank 2 mutants change no output of ``lane_qctx`` while ``test_mode`` is low
or held, and the header mutant changes no record that ``lane_hdr`` pushes.
``make test-mutant-proofs`` runs the same miters on three mutants that do
change an output, and each fails. ``make mutant-proofs-every-cycle`` holds
them to every output in every cycle, and fails: the header mutant's record
follows the header between pushes, and a cycle with ``test_mode`` high
loads the context table's read word while no answer is due.

The test enable in the mutant draw
----------------------------------

The command sets a mutant aside when its difference can show only while a
clock gate's test pin is high and the configuration holds that input low
under ``[[inserted]]``. ``test_mode`` reaches only the gates' test enable,
and the functional mode holds it low, so both configurations now hold it
low in an entry of their own, beside ``scan_en``. The equivalence checks
then compare with ``test_mode`` low too. A wrong test enable in a netlist is
left to the scan shift check, which shifts every chain with ``test_mode``
high, and to the shift mode's timing.

With it, the header unit's ``check_valid`` stuck at 1 is set aside, as is a
reset value of 1 on the quarantine buffer's chip enable, which changes only
the RAM's idle pins and which the earlier draws caught. The two bank 2
mutants stay survivors, undecided in the command's time. The lane's
sign-off run with ``--record`` (s27) and the top's (s28) read:

========== ================ ================ ================ ================ ===========
level      mutants, all     mutants, control lines            branches         bench runs
           (bar 26 of 30)   (bar 14 of 20)   (bar 90%)        (bar 90%)        together
========== ================ ================ ================ ================ ===========
pve_lane   30 of 30         14 of 20         99.75%           99.35%           51.2 s
pve_top    28 of 30         17 of 20         99.35%           98.96%           54.8 s
========== ================ ================ ================ ================ ===========

The lane's control survivors are 93, 94, 96, 97, 99 and 100 (run record
g01), so the draw meets its bar with no room. The top's are a waiting
word's age in ``lane_cmd`` of lane 3, ``dma_poison`` in ``lane_tx`` of lane
0 and the post register of ``top_cmdin``, as argued under Mutant survivors.

The bench runs together take over the release's 40 s at both levels (1.2:
17.7 and 26.5 s). The figure is the command's, taken while its other checks
ran on twelve cores. On one idle core, with the command's own build, the
workload run takes 5.07 s on the gated RTL and 2.68 s on the ungated RTL of
commit ``a0a9174``; with the gate cell modelled by a flip-flop on the
falling edge in place of its latch it takes 4.82 s, so the cost lies in the
gated clocks themselves and not in the latch. The simulator evaluates every
gated clock's trigger in every pass, so the time grows with the number of
gated clocks (685 in the block, 151 in each lane). A trial with one gate for
each of five FIFOs and the commit table of ``lane_cmd`` (96 gates a lane)
took a fifth off, but not reliably below 40 s in the command's check, for
about 2,830 more cells a lane (run record b01). The bench is locked and the
simulator's options are the command's, so only the RTL can bring the time
back, and this release keeps its gates.

Bench of release 1.4
--------------------

Release 1.4 adds one rule to the lane (interface specification, sections
Quarantine buffer and Events). The event of a PDU with an error code leaves
the lane only once the PDU's header is in the quarantine buffer and counted
in LANE_STATUS, or counted in QBUF_DROPPED for lack of room. In release 1.3
the event left as soon as the verdict was final, so with the DMA stalled
firmware could take an event long before its header was there. The release
is an ECO on the layouts of 1.3, so the sources of 1.3 stay as they are. The
bench, model and checker changes below are in ``eco/bench.patch``, which
make applies together with the RTL patch to the copy in ``build/eco/src``
(``make eco-sources``).

Kept headers against their events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ddgst`` run, which both levels list, ends with one more case on lane 0.
It runs in three phases:

================ =========================================================== ==========================
phase            PDUs on lane 0, in order                                    headers
================ =========================================================== ==========================
DMA ready        good C2HData, DDGST, PAD, R2T, DDGST, HDGST, DDGST, good    5 kept
                 C2HData
filling          57 short C2HData with a bad digest, not watched             kept, 62 entries in use
DMA held low     good C2HData of 64 bytes, DDGST, C2HTermReq, DDGST, CMD     2 kept, 4 counted as
                 (an R2T naming a free slot), DDGST, DDGST, good C2HData,    dropped
                 with ``dma0_ready`` low for 300 cycles from the offer of
                 the first
================ =========================================================== ==========================

The fatal PDUs (PAD, HDGST, C2HTermReq and CMD) go to queues 43 to 46, whose
chains are empty, so each sweep ends with its SWEEP_DONE alone. The good
C2HData at the head of the last phase keeps every later beat in the lane
while the DMA is held. By the specification the fifth PDU with an error code
then waits for its verdict, which the bench does not check.

While a phase runs, the bench acts as firmware for every lane 0 event that it
takes on ``evt_``. It reads LANE_STATUS at once, or QBUF_DROPPED for a header
that the model counts as dropped, and the count must already include the
event's header. For a kept header it then reads words 0, 2 and 7 of the
entry, which must hold the PDU's bytes and verdict word as the model keeps
them. No header is popped during the case, so a count read after the event
can only be higher than when the event left, and only a long stall makes this
check bite. The bench also requires the event of a PDU forwarded with poison
(DDGST) to come after the PDU's last beat on the dma stream, because the
header is kept as that beat leaves the lane and the stream reaches the
block's port through top cells only (design plan, section Lane port budgets).
The checks are ``kept_header_before_event_dma_ready`` and
``kept_header_before_event_dma_stalled``. The four queues stay quarantined
to the end of the run, whose counter check reads them, and the buffer stays
full for the next case.

The lane checkers measure the delay from each event's final verdict to its
handshake on the lane's event port (below). With them bound, the case prints
it as ``INFO`` lines and, for the phase with the DMA ready, as ``FIGURE
event_delay_cycles N`` with the largest delay. Sign-off's bench has no
checkers, so its runs print an ``INFO`` line that the delay was not measured
and no such figure. Its figures (``lane_gbps``, ``header_pdu_cycles``,
``lookup_cycles`` and ``cycles``) read as before in the command's bench
check.

A full buffer popped as a header is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ddgst`` run then pops lane 0's full buffer around the cycle in which a
DDGST PDU's header is written. The pop is taken first (interface
specification, Where requests meet), so in the cycle of the write the
header must be kept in the entry that the pop frees, with 64 entries still
in use and QBUF_DROPPED unchanged. A pop that lands a cycle after the write
leaves the header counted as dropped and 63 entries in use, which is also
correct.

The bench drives firmware on ``fab_clk`` and cannot place a pop on one core
cycle, so it makes five tries in which the pop stays put and the PDU moves.
Each try waits for a fabric edge that falls 0.4 to 0.6 of a core period
after a core edge, issues the QBUF_POP write 20 fabric cycles later, and
sends a 16-byte C2HData with a bad digest 36 to 40 core cycles after the
same edge, one cycle later from try to try. With the phase fixed the
synchroniser adds no jitter, so the header write moves by exactly one
cycle against the pop. Before each try the buffer is filled to 64 again
with short bad-digest PDUs.

The model places a header when its PDU is presented, long before the pop,
so it counts every try's header as dropped. After each event the bench
reads QBUF_DROPPED and LANE_STATUS, accepts either outcome above and puts
the model right. It then checks the event's header as in the kept-header
case, that a kept header sits in the entry that the pop freed, that
QBUF_HEAD has moved on by one and that the new oldest entry still holds its
header. The quarantine buffer's checker counts the header writes into a
full buffer that meet a pop in the same cycle. Where it is bound the bench
requires at least one such try, and requires such a try to end with the
header kept. Where it is not (sign-off's bench, a netlist) the run prints
an ``INFO`` line that the coincidence was not measured. On every level the
tries must end both ways at least once, which shows that the pop crossed
the header write. The check is ``qbuf_pop_with_header_write``.

A core reset while an event waits for its header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``resets`` run ends, once its traffic has drained, with a core reset
aimed at lane 0 while an event waits for its header. The buffer is filled
to 64, ``evt_ready`` is held low and EVQ_DEPTH + 2 more bad-digest PDUs go
through, whose headers are counted as dropped. The top's event queue and
its lane register take EVQ_DEPTH + 1 of their events, and the last one
stays in the lane's port register with its header counted, so the lane's
count of such headers is 1. Then ``dma0_ready`` is held low behind a good
64-byte C2HData and a DDGST PDU follows. Forty cycles after its last beat
was accepted its verdict is final and its event waits in the lane. The
bench reads QBUF_DROPPED one short of the model's count, which shows at the
ports that the header is still in the lane, and presses ``core_rst_n`` for
16 cycles.

A core reset clears every core register (interface specification, Resets),
so the events in the lane and in the top's queue are lost and every entry of
the buffer is free. Once STATUS shows the core ready, LANE_STATUS must read
0 entries, QBUF_HEAD 0 and QBUF_DROPPED 0, and no event may have come out
since the reset. A good C2HData and a DDGST PDU then go through with
``dma0_ready`` low for 100 cycles, and the DDGST event must wait for its
header as in an idle lane (the kept-header checks above). The event queue's
checker counts the events pushed whose header is not yet kept or dropped
and keeps that count at each reset of its lane. Where it is bound the case
requires at least one at its reset, and where it is not it prints an
``INFO`` line. The check is ``core_reset_with_event_waiting_for_header``.

Lane checkers on the units of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event queue of release 1.4 holds its head through the ``hold`` input of
``lane_outq``, which the checker of that unit already judges (a register is
loaded only while ``hold`` is low), so ``outq_load`` needs no change. One rule
is new:

================== ==============================================================
rule               check
================== ==============================================================
``event_header``   in ``lane_cmd_check``. The events on the lane's event port
                   are paired in order with the headers that ``lane_qbuf_check``
                   sees kept or counted as dropped (a last beat with an error
                   code taken by ``lane_qbuf``). The header must be taken at or
                   before the edge at which its event moves, and its code, qid,
                   command ID and FLAGS byte must equal the event's. The rule
                   judges each event one edge later, since the two checkers run
                   at the same edge in no fixed order.
================== ==============================================================

The checker of the event queue (the ``lane_outq`` instance ``u_events``) also
counts the cycles from each push, which is the PDU's final verdict, to its
handshake, and the events still waiting for their header at each reset. The
checker of ``lane_qbuf`` counts the header writes into a full buffer with a
pop in the same cycle. Both leave their counts in a package that the bench
reads (``pve_event_pkg``). Every other rule is unchanged.

``make eco-bench``, ``make eco-bench-four-state`` and ``make
eco-test-lane-checks`` (``tb/bench.mk``) run ``tb/bench.mk`` again inside
``build/eco/src``, with their build folders under ``build/eco/bench``, so
that the copy's file list, units and fault script are the ones used. The
fault script of the copy plants the release 1.3 faults into the 1.4 units,
and one fault is added for the new rule:

================================ ========== ================== ===========
fault                            run        first rule         bench alone
================================ ========== ================== ===========
the event queue's head never     ddgst      ``event_header``   fails
waits for its header
a full buffer decides to drop a  ddgst      ``qbuf_count``     passes
header before it takes the pop
of the same cycle
the count of kept headers whose  resets     ``event_header``   fails
events are still in the lane
survives every reset after the
first
================================ ========== ================== ===========

The last two fail first in the new cases: ``qbuf_count`` at 25,347 ns, in
the try whose pop meets the header write (``dropped 1 with 63 entries in
use``), and ``event_header`` at 90,835 ns, at the first event after the
reset. The count fault keeps the first reset, because the bench starts every
register at a random value and a count that no reset clears fails the first
event of every run. The last column was run on a second build of the same
planted copies without ``tb/pve_lane_checks.sv``. Without the checkers the
full-buffer fault passes, since at the ports a header dropped in the cycle
of the pop looks like one written a cycle before it. The reset fault fails
there on the bench's own checks::

    MISMATCH ... lane 0 event of pdu 995 (code 2 queue 02a cid 1400 detail 02) came out before the PDU's last dma beat
    MISMATCH ... lane 0 event of pdu 995 (code 2 queue 02a cid 1400 detail 02) taken with 0 entries in LANE_STATUS (response 0), 1 expected

The two requirements that rest on the checkers' counts were also seen to
fail once, on copies of the bench. With the try at 38 cycles left out,
``ddgst`` ends with ``CHECK qbuf_pop_with_header_write FAIL 2 kept, 2
dropped, 0 in one cycle``. With ``dma0_ready`` left high before the reset,
``resets`` reads QBUF_DROPPED one higher than expected before the reset and
ends with ``CHECK core_reset_with_event_waiting_for_header FAIL 0 events
waiting for their header at the reset``.

Faults of the ECO
~~~~~~~~~~~~~~~~~

The ECO's sign-off configurations take their sources from ``build/eco/src``,
so their faults patch that copy:

======================================== ============================================ ====================
fault                                    content                                      caught by
======================================== ============================================ ====================
``eco_event_before_header.patch``        the event queue's head never waits, which    ``ddgst``, lane and
                                         puts back the event order of release 1.3     top
``eco_lane_stall.patch``                 ``lane_stall.patch`` made again on the copy  ``sweep+burst`` (lane),
                                                                                      ``sweep+burst_all_lanes``
                                                                                      (top)
``eco_event_order.patch``                ``event_order.patch`` made again on the      ``sweep+burst_all_lanes``
                                         copy                                         (top, the only level
                                                                                      that lists it)
======================================== ============================================ ====================

The two copies change the same lines as the faults of release 1.3 and apply
to the 1.4 copy without offsets. The ECO's configurations
(``signoff/pve_lane_eco.toml``, ``signoff/pve_top_eco.toml``) list them, and
the command's fault check runs them (run records e02 and s30 onwards).

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

On the patched copy all thirteen entries of ``make eco-bench`` pass in
Verilator with the checkers bound, and all thirteen pass in ``make
eco-bench-four-state``. The command's bench check passes both levels'
twelve runs on it. With the DMA ready the events of the case left the lane 7
to 9 cycles after their final verdict (mean 8.6, ``FIGURE
event_delay_cycles 9``). With ``dma0_ready`` held low for 300 cycles they
left 11 to 293 cycles after it (mean 198.7), the four-state simulator
giving 12 to 293.

On the RTL of release 1.3, with the patched bench and model, the ``ddgst``
run fails, and so does the command's bench check of it at the lane level.
Four of the messages of the phase with the DMA held low, in their order,
read::

    MISMATCH ... lane 0 event of pdu 1281 (code 2 queue 02a cid 3414 detail 02) came out before the PDU's last dma beat
    MISMATCH ... lane 0 event of pdu 1281 (code 2 queue 02a cid 3414 detail 02) taken with 62 entries in LANE_STATUS (response 0), 63 expected
    MISMATCH ... read of 11208 QBUF entry 16 word 2 of pdu 1281: expected 00003414 (mask ffffffff), got 00004c10
    MISMATCH ... lane 0 event of pdu 1283 (code 2 queue 02a cid 3414 detail 02) taken with QBUF_DROPPED at 0 (response 0), 1 expected

Three DDGST events of the phase with the DMA ready also came out before
their PDU's last dma beat on 1.3, so both checks fail there.

Each run's time in ``make eco-bench`` (four CPUs, checkers bound) beside
``make bench`` on the 1.3 sources, run one after the other, and the
sign-off runs' time on one CPU each, without the checkers, as the command
builds them (the lower of two runs):

============================== ============ ============ ============= =============
run                            make bench   make         sign-off      sign-off
                               1.3 (ms)     eco-bench    build, 1.3    build, 1.4
                                            (ms)         (ms)          (ms)
============================== ============ ============ ============= =============
``workload``                   6,529        7,645        4,422         4,842
``headers``                    2,882        3,220        1,994         2,137
``lookup``                     12,727       14,360       8,561         9,104
``errors+pad``                 5,608        5,780        4,281         4,142
``cmdcheck``                   1,790        2,008        1,187         1,239
``ddgst``                      2,017        2,250        1,408         1,586
``sweep+burst``                6,110        6,701        4,758         4,505
``sweep+burst_all_lanes``      9,938        10,838       7,747         7,561
``chains``                     5,991        6,899        4,094         4,035
``queues``                     2,306        2,808        1,566         1,793
``registers``                  1,188        1,761        812           827
``resets``                     6,823        7,340        4,826         5,472
``random +seed=7``             1,131        1,312        824           1,003
lane's twelve                  55,102       62,084       38,733        40,685
top's twelve                   58,930       66,221       41,722        43,741
============================== ============ ============ ============= =============

The machine ran other jobs at the same time, and the same binary varied by
up to a third between two runs. On the 1.4 RTL without the new case the
sign-off build gave 41.3 s (lane) and 42.0 s (top), within that spread. The
case itself adds 1,474 cycles to the ``ddgst`` run, and five runs of each
build in turn on one CPU took 1.53 s with it and 1.42 s without it (medians).
``make eco-bench`` took 13% longer than ``make bench`` over the lane's runs,
and 3 to 48% longer in each run. We have not separated the share of the 1.4
RTL from that of the checkers' new work. The command's own
bench check read 52 s for the lane's runs on release 1.3, and on the copy
59 s and then 44 s for the lane's and 58 s and then 45 s for the top's, so
the target of 40 s stays missed as in release 1.3 (README, What stays open).

The full-buffer and reset cases came later. With them all thirteen entries
of ``make eco-bench`` pass (``ddgst`` 3,025 ms and ``resets`` 7,435 ms in
the last such run, on a loaded machine), and ``ddgst`` and ``resets`` pass in ``make
eco-bench-four-state``, whose other eleven entries were not run again. In
both simulators the cases printed::

    INFO full buffer pops: the pop met the header write in one core cycle in 1 of 5 tries (delays 36 to 40), 3 headers kept and 2 counted as dropped
    INFO lane 0 had 1 events waiting for their header at the core reset

They add 1,241 cycles to ``ddgst`` (28,112 to 29,353) and 2,858 to
``resets`` (97,151 to 100,009), most of the latter the clearing after the
reset. Five runs of each Verilator build in turn on one CPU, with the
checkers bound, took (medians):

========== ================= ==============
run        without the cases with the cases
========== ================= ==============
``ddgst``  2.14 s            2.31 s
``resets`` 6.94 s            7.09 s
========== ================= ==============

That is about 0.3 s for the two. The command's bench check has not been run
with the new cases.

Weaknesses
~~~~~~~~~~

* The read of LANE_STATUS is one-sided. The bench reads it after it takes
  the event, so a header kept in between passes. At the ports only a long
  stall or, for PDUs forwarded with poison, the order against the last dma
  beat tells the two orders apart, and only ``event_header`` checks the
  order of a fatal PDU's event exactly.
* ``event_header`` and the delay figure exist only where the checkers are
  bound, in ``make eco-bench`` and its four-state twin. Sign-off's bench and
  mutant draw do not see them.
* The delay starts at the push into the lane's event queue. A final verdict
  that waits for room in that queue (the fifth error PDU while the DMA is
  held) starts its count late, so such waits are not in the figure.
* The case covers lane 0 only, one stall length and one point of a full
  buffer. The other lanes run the same unit.
* The full-buffer case knows the pop's cycle only through the buffer's
  checker. Sign-off's bench and a netlist check each try's outcome and that
  the tries end both ways, but cannot tell a header dropped in the cycle of
  the pop from one dropped before a late pop, so ``qbuf_full_before_pop``
  passes there.
* The tries rest on the latency of the bridge and the lane as built, with the
  pop meeting the header write at 38 cycles. A change of more than two
  cycles moves the meeting point out of the five tries, and the case then
  fails where the checkers are bound.
* The model does not order a pop against a header write. The bench reads the
  outcome back from the registers and puts the model right, so only the
  checker's count says which outcome a try must have.
* Both new cases run on lane 0 at one phase of the two clocks, and the reset
  comes at one point, with one event waiting for its header and one at the
  port. A reset with several events waiting, or in the cycle of a header
  write, is not run.
