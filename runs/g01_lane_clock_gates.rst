g01: clock gates in the lanes
=============================

Release 1.2 drew 42.84 mW in each lane at TT on the bench workload (s21),
and 15.44 mW of it was the five SRAM macros, whose typical-only view
charges a whole access to every clock edge. Another 12.07 mW went to 8,713
registers on the free clock, most of them holding their value through a
feedback multiplexer. Release 1.3 gates the lanes as run record p02 did for
the top: each macro behind a gate enabled by its chip enable, and the
register groups that load rarely behind gates of eight registers or more,
with the test enable on ``test_mode``. The lane design notes (Clock gating)
list every gate, what it covers and its enable. The late inputs
``lk_ready``, ``cm_ready`` and ``ev_ready`` reach no enable: the lookup
stamp FIFO's entry is now written in every cycle in which a request waits in
the port register, so its gate no longer waits for the crossbar's take.

Clock gate report
-----------------

``make clock-gates-pve_lane`` on the synthesized lane, before (``a0a9174``)
and after (``fbb73dd``)::

   before  core_clk: 32 gates, 4,097 registers gated, 8,713 free-running (8,318 of them with a feedback multiplexer), 0 of 5 macros and blocks gated
   after   core_clk: 151 gates, 9,951 registers gated, 2,859 free-running (2,464 of them with a feedback multiplexer), 5 of 5 macros and blocks gated

No gate covers fewer than eight registers. Synthesis went from 41,400 to
32,315 cells, most of it in ``lane_cmd`` (20,851 to 12,408), whose FIFO
entries and commit table lost their multiplexers. The top's report is
unchanged (81 gates, 3,613 of 5,072 registers, 17 of 21 macros and blocks,
the four lanes being the blocks that gate themselves).

Power
-----

Before is the sign-off power of release 1.2's lane (s21). After is the
command's power check (``--only power,slack``) on a trial layout of the
gated RTL at ``fbb73dd`` in release 1.2's outline (run g1, which also read
+15.6 ps of setup and +7.9 ps of hold). Both split by ``make
power-breakdown-pve_lane`` (``scripts/power_breakdown.py``), which
reconciled each to the report's ``power_mw``.

============================ ========== ========== =========
group                        1.2 (mW)   g1 (mW)    change
============================ ========== ========== =========
SRAM macros                  15.44      0.72       -14.72
SRAM allowance of the limits 5.50       5.50       0
registers                    13.22      6.08       -7.14
clock network                4.74       2.81       -1.93
combinational logic          1.98       2.24       +0.26
repair, hold and port buffers 1.32      1.18       -0.14
other added cells            0.64       0          -0.64
total                        42.84      18.53      -24.31
============================ ========== ========== =========

By unit, the gates paid where the plan expected: ``u_qctx`` fell from 12.81
to 0.74 mW (its four macros), ``u_qbuf`` from 3.30 to 0.25 mW, and
``u_cmd`` from 9.69 to 2.13 mW. The registers behind a gate draw 1.52 mW for
9,951 of them, against 4.56 mW for the 2,859 on the free clock. The
activity comes from a run without cell delays, so glitch power is left out,
and the macros' figures rest on their typical-only view: they are
estimates.

Mutant draws
------------

The same set of gates as p02, adapted to the 1.2 lane, is gate plan 1.
The command's lock, design, bench, coverage and mutant checks on each
level's RTL (``--only lock,design,bench,coverage,mutants``):

============ ===================== ============ ================ ======= ========
level        run                   all (26)     control (14)     lines   branches
============ ===================== ============ ================ ======= ========
``pve_lane`` plan 1, first draw    29 of 30     13 of 20         99.75%  99.36%
``pve_lane`` plan 1, second draw   29 of 30     13 of 20         99.75%  99.36%
``pve_lane`` plan 1, patience 10   29 of 30     13 of 20         99.75%  99.36%
``pve_top``  plan 1                28 of 30     16 of 20         99.35%  98.96%
============ ===================== ============ ================ ======= ========

The lane's control draw misses its bar by one. Its seven survivors:

======= ========================================== =========================================
mutant  change                                     what it does, and its answer
======= ========================================== =========================================
93      ``u_cmd.last_age[1]`` stuck at 1           The last verdict's view always counts as
                                                   old, so some commits take the
                                                   read-modify-write where a direct write
                                                   would do; the result is the same.
                                                   Survived at release 1.2 too.
94      ``write_issue`` stuck at 1 in bank 2's     Bank 2 reads at the engine's queue in
        engine access (``lane_qctx``)              cycles without an access; no write
                                                   changes. Set aside by the command at 1.2.
96      ``u_cmd.u_release.full`` stuck at 0        Never reached: at most 15 PDUs are in
                                                   flight, with 15 entries. Survived at 1.2.
97      ``u_commits.hold`` stuck at 0 in the       A queued commit can take the bank just
        refill (``lane_outq``)                     ahead of the lane's own lookup. Survived
                                                   at 1.2.
99      the whole ``read_issue || write_issue``    As 94, in every cycle in which the
        stuck at 1 in bank 2's engine access       engine's queue is in bank 2.
100     ``!hold`` stuck at 0 in the direct path    Every commit leaves a cycle later, which
        (``lane_outq``)                            the interface specification does not
                                                   bound. Survived at 1.2.
103     ``u_hdr.check_valid`` stuck at 1           The header check registers load in every
                                                   cycle, while they are read only in the
                                                   cycle after ``check_valid``. Proved
                                                   equivalent by the command at 1.2.
======= ========================================== =========================================

The four that survived at 1.2 as well (93, 96, 97, 100) change nothing that
the bench can reach, or a rate that the specification does not give. The
other three are new survivors, and each is undecided rather than survived:
the command proves a mutant on the whole lane within 20 s of CPU time
(``prlimit --cpu=20`` in its proof command, the same with ``patience = 10``),
and all three proof logs are empty, so the proof ran out of time. On the
ungated lane of release 1.2 the same three were set aside (94, 99) or proved
(103) within that time.

Better tests were tried first. A set of checkers bound into the lane's units
(``tb/pve_lane_checks.sv``, verification notes, Lane unit checkers) catches
faults of this kind in ``make bench``, but the command's design check
refuses a bench that binds into the design, and its mutant build flattens
the lane, so no checker can count at sign-off. No port of the block shows
any of the three, so no test of the bench can catch them.

Own proofs of the three
-----------------------

Each of the three is proved on its own unit with the formal tools
(``make mutant-proofs``, files in ``tests/proofs``). A script writes the
mutated copy of the unit from the RTL at build time and stops unless its
edit matches exactly once; 94 and 99 turn out to be the same function (bank
2's engine access becomes ``op_bank == 2``). A miter holds the unit and its
mutant on the same inputs, from the same arbitrary power-up state, with the
reset low for its 16 cycles and free after that. The clock gates run as the
cell's model (a latch open while the clock is low, ANDed with it), with each
gated clock a clock of its own and the clock free to take any waveform. Each
SRAM access returns a free word, the same in both copies when both access
the same address in the same cycle, and every write port is asserted equal
in every cycle, which is what makes that tie sound. The engine is abc pdr.

============================================ ======== ======== ==================================
proof                                        result   time     what it compares
============================================ ======== ======== ==================================
94, ``lane_qctx``, test_mode low             proved   428 s    every output, every cycle
99, ``lane_qctx``, test_mode low             proved   210 s    every output, every cycle
94, ``lane_qctx``, test_mode held            proved   194 s    every output, every cycle
99, ``lane_qctx``, test_mode held            proved   174 s    every output, every cycle
103, ``lane_hdr``                            proved   99 s     every record that the unit pushes
103, ``lane_hdr``                            fails    58 s     every output, every cycle
94 and 99, test_mode free to change          fail     509 s    every output, every cycle
============================================ ======== ======== ==================================

``make test-mutant-proofs`` runs the same miters on mutants of the same
units that do change an output, and each fails as it must: bank 2's write
enable with ``write_issue`` stuck at 1 (the bank 2 write port differs at
step 291), bank 2's chip enable with ``pdu_read`` stuck at 0 (``pdu_word``
reads 0x000 against 0x200 at step 293), and the HLEN check inverted
(``record`` carries code 5 against 6 while it is pushed, step 37).

The two failing rows say what the mutants do change. The header mutant's
``record`` follows the header between pushes, and the record FIFO of
``lane_cmd`` writes only when ``record_push`` is high (read in the RTL, not
proved). A cycle with ``test_mode`` high loads the engine's read word and
the firmware answer register while no answer is due, and after the clear
bank 2 of the original still holds the word of address 127 where the mutant
has read address 0. Neither reaches a port of the block in the functional
mode.

The test enable in the command's analysis
------------------------------------------

The command sets a mutant aside, without a proof, when its difference can
only show while a clock gate's test pin is high and the configuration holds
that input low under ``[[inserted]]``. Both configurations held only
``scan_en`` there. ``test_mode`` reaches nothing but the test enable (SE) of
the clock gates, and the functional mode holds it low by case analysis, so
each configuration now holds it low in an ``[[inserted]]`` entry of its own
(commit ``5439bd3``). The shift mode still holds it high and is timed on its
own, and the equivalence check then compares with ``test_mode = 0``, as it
already did with ``scan_en = 0``. A wrong test enable in the netlist is left
to the scan shift check, which shifts every chain with ``test_mode`` high.

The same checks on the RTL (run m1, ``--only
lock,design,bench,coverage,mutants``, the gate plan above):

============ ================================ ================================
level        all (26)                         control (14)
============ ================================ ================================
``pve_lane`` 29 of 30 (10 set aside)          14 of 20 (98 and 103 set aside)
``pve_top``  28 of 30                         17 of 20 (107 set aside)
============ ================================ ================================

Mutant 103 is the header unit's ``check_valid`` stuck at 1, whose record
the project's own proof shows reaching no pushed record. Mutant 98 is the
quarantine buffer's chip enable reset to 1, an idle access that the earlier
draws caught. Each set-aside mutant is replaced by the next one drawn, and
the two new control mutants (110 and 111) were both caught. The lane's six
survivors are 93, 94, 96, 97, 99 and 100, as above; the command's analysis
does not decide 94 and 99 in its time with the test pin held either, and
the project's proofs of those two stand as before. The lane's control draw
now meets its bar exactly, with no room: one more survivor in a later draw
would miss it again. The row ``pve_lane:mutants:control`` in
``signoff/pending`` is gone.

What was taken
--------------

Until the test enable was held, the row ``pve_lane:mutants:control`` in
``signoff/pending`` listed the miss as a fault of the command, with the best
figure of 13 of 20, and the lane was not signed off while it stood. The
gates stay: the
lane meets its power target only with them (18.53 mW against 22), and the
three mutants are undecided rather than caught or missed. No other gate
plan was drawn in this release. A plan without the context table's macro
gates would give back about 12 mW a lane, and the header unit's mutant,
which no gate touches, would stay undecided in any plan that leaves the
whole-lane proof as large as it is now.
