b01: simulation time of the clock-gated RTL
===========================================

Release 1.3 asks for the bench's twelve runs to take under 40 s together.
The command's bench check read 51.2 s at the lane and 54.8 s at the top
(s27, s28), where release 1.2 read 17.7 and 26.5 s. The bench and the
simulator's options are fixed, so we measured where the time goes on the
command's own build (its Verilator command line and Liberty models, copied
from its bench folder).

Cause
-----

Wall times on a shared machine moved by up to a factor of two within
minutes, so the workload run was counted in instructions (callgrind, run
b1) as well as timed on one idle core:

================================ =============== ============ ============ ===========
RTL                              gated clocks    instructions eval passes  workload
================================ =============== ============ ============ ===========
``a0a9174``, lanes ungated       209             13.19 G      1,149,579    2.68 s
main, 151 gates a lane           685             23.84 G      1,149,579    5.07 s
main, gate cell as a flip-flop   685             (not counted) (same)      4.82 s
================================ =============== ============ ============ ===========

The number of evaluation passes does not change, and the gate cell's latch
is not the cost. The simulator evaluates the trigger of every gated clock in
every pass, so the time grows with the number of gated clocks, by about
22 M instructions a clock in the workload run: 42% of the increase is
trigger evaluation, the rest the gated clocks' own logic and registers. Of
the lane's 151 gates, 134 sit on FIFO and table entries, one gate an entry.

Trial: one gate a FIFO
----------------------

In a trial copy of the RTL (run b2) five of ``lane_cmd``'s FIFOs (requests,
words, stamps, final verdicts, events) and its commit table took one gate
each on their write, with a load enable on each entry behind it. Every
register that was gated stays gated; the lane goes from 151 to 96 gates.
Every run's log matched main's line for line.

============================ ============ ============ ============== ==============
RTL                          lane gates   instructions lane, 12 runs  top, 12 runs
============================ ============ ============ ============== ==============
main                         151          23.84 G      47.3 to 48.2 s 46.3 to 49.0 s
one gate a FIFO              96           19.23 G      33.9 to 37.7 s 33.6 to 39.1 s
============================ ============ ============ ============== ==============

Those are back-to-back runs on one pinned core a level. In the command's
bench check on two cores (run b3) the trial read 46.0 s at the lane and
46.6 s at the top, while main read 48.6 s at the top in the same hour. So
the trial does not hold the target reliably either. It costs about 2,830
synthesized cells a lane (+8.8%, the entries' enable multiplexers), which
at the lane's present overhead would place about 40,300 cells against the
limit of 42,000; power was not measured (the grouped FIFOs are written in
about 1.7% of cycles). It would need both levels laid out and signed off
again, and its mutant draw moves with the edited lines.

Trial layouts
-------------

The trial RTL was laid out at both levels with the release's flow and
constraints (run b4, unchanged scripts, 8 threads). Both closed at the ECO
stage, and the command's slack and power checks on the lane read:

============================== ================ ================
figure                         release 1.3      one gate a FIFO
============================== ================ ================
lane gates                     151              96
lane placed cells, spares apart 37,447          40,899
lane hold buffers              1,138            902
lane setup / hold, ECO stage   +17.2 / +8.4 ps  +14.0 / +9.2 ps
lane setup / hold, sign-off    +18.6 / +6.1 ps  +19.6 / +6.9 ps
lane power at TT               18.61 mW         18.15 mW
top setup / hold, ECO stage    +13.0 / +8.8 ps  +13.9 / +8.4 ps
============================== ================ ================

The command's bench check alone on an idle machine (``--only bench -j 12``,
run b5) then read 42 s for the trial and 51 s for the release's RTL. So one
gate a FIFO costs no power and keeps the lane under its cell target, but
does not bring the bench under 40 s by itself either. The trial was not
signed off, and its top was not put through the command's checks.

What was taken
--------------

Release 1.3 keeps its gates and misses the 40 s target, with the figures
of s29 as its best (48.5 s lane, 41.2 s top). One gate a FIFO gains about a
fifth of the time at no cost in power, and closes at both levels, but reads
42 s in the command's check even on an idle machine. The rest of the time
lies in the 465 gated clocks that remain in the block (96 in each lane, 81
in the top), so a release that
meets 40 s needs fewer gated clocks than that trial has, within the lane's
cell target.
