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
and looks only at its ports.

===================== ==========================================================
part                  what it does
===================== ==========================================================
clocks                ``core_clk`` from ``+period_ns`` (0.909 by default),
                      ``fab_clk`` at 2.0 ns with a phase drawn from the seed
sources               one per lane; a PDU's beats are offered back to back or
                      with random gaps, ``valid`` is held with the payload
                      until the beat moves, ``bytes`` and ``qid`` carry noise
                      on the beats where they are not read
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
                             to the CID (DR-3); the three figures
``+test=headers``            three same-bank CapsuleResps back to back, sustained same-bank
                             CapsuleResps on one lane (DR-2), one lane over all banks, four
                             lanes of CapsuleResps at the headers-only rate (R2-6)
``+test=lookup``             uncontended lookups on each lane against LOOKUP_MAX, two-beat
                             C2HData of one command on one lane and on four lanes (DR-2)
``+test=errors``             every check of the table with quarantine, event, kept header,
                             sweep of active and failed commands with retired ones freed
                             silently, later PDUs dropped and counted, posts refused while
                             quarantined, release, swept slots posted again; the order of
                             checks for PDUs with several faults; a quarantine set by firmware;
                             the other lanes keep forwarding throughout
``+test=cmdcheck``           DW0 naming another live command (DR-3), back-to-back CapsuleResps
                             of which the first names another queue's command (DR-5), C2HData
                             for a retired slot or a stale CID[15:11] (R2-4), posts to an
                             active, failed and retired slot (the port rule)
``+test=ddgst``              a bad-DDGST C2HData followed at once by its CapsuleResp, with DMA
                             stalls of 0 and 100 cycles and the slot posted again at once
                             (DR-4); a digest error in the first of two C2HData (R2-1); SUCCESS
                             with and without a digest error (R2-3)
``+test=sweep``              sweep of active, failed and retired commands and reuse of every
                             swept slot (R2-5); a post in each cycle from 6 before to 40 after
                             a quarantine of its queue (DR-6), while three lanes keep looking up
``+test=chains``             one head command that never completes while 2,100 commands behind
                             it complete in reverse order, every post taken and 1,000 slots
                             reused (DR-1); the sweep then aborts the head alone
``+test=queues``             a sweep of 300 commands with ``evt_ready`` held low, the event
                             count and sweep status read while full, no event lost or
                             duplicated; a full quarantine buffer, QBUF_DROPPED, QBUF_POP,
                             wrap-around, pops meeting new headers, a pop when empty
``+test=registers``          every register and table over AHB, each half alone, bursts,
                             unselected and idle transfers, ERROR for bad sizes, unaligned and
                             unmapped addresses and writes to read-only registers, counters
                             cleared by writes, a firmware write between a lookup and its
                             commit (poisoned PDU)
``+test=resets``             each reset alone in mid-traffic and both together, at 16 cycles of
                             their own clock; beats and posts offered through the reset and the
                             clear and taken after it; an access in the first cycle after each
                             reset; writes during the core clear; a fabric reset in each cycle
                             of a held access followed by a write (DR-7); a core reset in each
                             cycle of a bridge access
``+test=random +seed=7``     random traffic with source gaps, DMA and event stalls, digest
                             errors, fatal PDUs of random classes on a spare queue per lane,
                             refused posts and releases
============================ ===================================================================

Every run starts with both resets at their minimum length and checks that
the first access after the fabric reset is taken, that core-side accesses
end with ERROR until STATUS[0] rises, and that ready rises no earlier than
2,048 cycles after the core reset. Throughout every run the bench checks
that no ready or valid output is high from the third rising edge of the
reset until 2,048 cycles after its release, that ``cmd_ready`` is low in
the cycle after a post is accepted, that valid outputs hold their payload
until taken, and that no handshake output is unknown after reset. Each run
ends with all counters read and compared, and with the check that every
posted command ended exactly once unless it is still active.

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

On the RTL, in Verilator with random initial values and in the four-state
simulator, eight runs pass and both simulators give the same result for
every run. Three runs fail on throughput targets only, with every comparison
of data, descriptors, events and registers matching. The resets run fails
because a write whose address phase falls in the first ``fab_clk`` cycle
after a fabric reset is answered OKAY but not carried out. The failing runs
are listed in ``tb/pending``.

================================= ============= ============= ==========
measure                           run           target        measured
================================= ============= ============= ==========
``lane_gbps``                     workload      at least      140.81
                                                140.8
``header_pdu_cycles``             workload      at most 2.0   2.156
``lookup_cycles``                 workload      at most 5     5
headers-only PDUs, one lane       headers       2.0           2.000
headers-only PDUs, four lanes     headers       2.0           2.219
on their own banks
same-bank CapsuleResps, one lane  headers       2.0           2.781
two-beat C2HData of one command   lookup        140.8 Gb/s    98.67 Gb/s
================================= ============= ============= ==========

The twelve runs take about 12 s together in Verilator on this machine.

What is not covered
-------------------

* Scan shift and ``test_mode``. They are held at 0 here, and the shift
  simulation is a separate script.
* Timing of the event queue's round robin, of the crossbar's arbitration and
  of commits against lookups. The bench checks the outcome of each, not the
  cycle in which it happens.
* A post racing a sweep of the same queue is checked only for consistency,
  since either outcome is allowed, and only for free slots.
* Firmware writes to a context while a PDU of the same queue or command is
  in flight, other than the one case of a write between a lookup and its
  commit.
* DATAO of 2^24 or more, QCTX bit 7, reads of QBUF_POP, and chain words
  with nonzero bits [38:24], which the specification leaves open.
* PDUs shorter than 28 bytes on a queue with header digests enabled.
* Rates of the chain unit. Posts take about 30 cycles in the RTL, which the
  workload takes as given.
