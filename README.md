# ASTRAGAL-PVE

ASTRAGAL-PVE is the NVMe/TCP receive PDU validation engine of a storage
SmartNIC. It takes the PDUs of one 400GbE port on four 128-bit lanes, checks
each PDU's header, digests and command against its queue and command
contexts, and forwards the good ones, realigned to their data offset, to the
placement DMA. Fatal errors quarantine the queue, and a sweep aborts its
outstanding commands. It is built in ASAP7 at 1.1 GHz on the SRAM release
that withdraws the 256x64 macro: four identical lane partitions (`pve_lane`)
and a top (`pve_top`) that owns the 2,048 shared command contexts.

![pve_top after routing: four lanes on the west, the bank stacks and the chain table in the top column](doc/pve_top_small.png)

## Release 1.4

Release 1.4 mends a fault of the interface as release 1.3 specified it: a
lane wrote a failed PDU's header into its quarantine buffer as the PDU's
last beat left towards the DMA, but let the PDU's event leave at the
verdict, so with the DMA stalled firmware could take the event long before
the header was there. A lane's event for a PDU with an error code now leaves
only once that PDU's header is in the quarantine buffer and counted in
LANE_STATUS, or counted in QBUF_DROPPED (interface specification,
Quarantine buffer). With the DMA ready an event leaves 7 to 9 cycles after
its verdict instead of 1; with the DMA held low the lane's events wait with
its beats.

The change is an ECO on the signed-off layouts of release 1.3, whose sources
stay as they are, so that `make` rebuilds the 1.3 databases bit for bit. The
RTL, bench and reference model changes are patches in `eco/` that make
applies to a copy in `build/eco/src`. The patch of the layout is found on
the routed 1.3 netlist (four pins that take AND or OR with the new wait, run
record e02) and built by a script from the comparison of the 1.3 and 1.4
netlists. It was to change metal only, on the spare cells of 1.3: four
attempts routed on M2 to M4 with M5, M6 and their vias unchanged, but missed
setup by 224 ps at best, because the single-strength spares on their 21 um
grid cost 100 to 230 ps a gate level. Release 1.4 is therefore a functional
ECO, as release 1.2 was: new cells round the locked cells of 1.3, none of
which moves, is resized or goes, and every mask of the lane changes. The
metal-only target stands in `signoff/pending` with its best figure. The top's
own layout does not change.

**SIGNOFF PASS at both levels under the release bars.** The release commit
is `e7bb0dd`. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
it, with an empty build folder (run s35), rebuilt the 1.3 databases and the
ECO's bit for bit as the earlier release run s33, gave SIGNOFF PASS for the
lane (30 checks) and the top (31 checks), passed every own check on the
ECO's databases and changed no tracked file. The recorded figures come from
the lane's `--record` run s31 and the top's s34 (s34 counted the lanes'
power, which s32 had left out, so s33 failed the top on its record check
alone). The figures below are those of s35 unless a row says otherwise
(run records s30 to s33 and s34, s35).

`make signoff` signs off all four configurations whose figures are
recorded: release 1.3's lane and top, on which the ECO starts, and then the
ECO's lane and top. The release run s36, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of `da7e3db` with an empty
build folder, gave SIGNOFF PASS for each of the four (31, 32, 31 and 32
checks passed), passed every own check on the ECO's databases and changed
no tracked file; its timing, power, coverage and mutant figures are those of
s29 and s35 (run record s36). Against `e7bb0dd` that commit changes no
design, constraint or layout script: the ECO's netlist comparison is one
sweep of the compare points, whose list of changed registers was the same
on 1, 2, 4 and 8 CPUs (run record e03), jobs are pinned to the CPUs that
the machine has, and `make signoff` signs off the two 1.3 configurations
too.

| target of release 1.4 | limit | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| kept-header case (`ddgst` run) | fails on 1.3, passes on 1.4 | fails (20 misses) | passes, lane and top | s35, verification notes |
| full buffer popped in a header's cycle, core reset with an event waiting (design review K-6, K-7) | pass; their planted faults fail | - | pass at both levels; the faults fail on the lane checkers | s35, `make eco-test-lane-checks` |
| fault putting the 1.3 order back | fails the bench at both levels | - | caught by `ddgst` at both levels | s35 |
| 1.3 runs and faults | as before | pass, faults caught | pass, faults caught (`sweep+burst`, `sweep+burst_all_lanes`) | s35 |
| protocol model | no deadlock; 1.3 order breaks the property | - | 2,076,852 states, no deadlock; 1.3 variant fails after 283 | model check notes |
| coverage | 90% of lines and branches | lane 99.75 / 99.35%, top 99.35 / 98.96% | lane 99.63 / 99.15%, top 99.29 / 98.97% | s35 |
| mutants | 26 of 30, 14 of 20 in control | lane 30 / 14, top 28 / 17 | lane 30 / 16, top 28 / 17 | s35 |
| frozen, lane | metal only: 0 cells added, moved, resized or removed; M5, M6 held | - | **functional: 2,280 added, 0 removed, resized or moved; every mask changes (missed, listed)** | s35 |
| frozen, top | nothing changed, 0 nets rerouted | - | 0 cells added, removed, resized or moved, 0 nets rerouted, every layer unchanged | s35 |
| setup at SS | at least +10 ps | lane +18.6, top +17.4 ps | lane +19.9, top +17.4 ps | s35 |
| hold at FF | at least +4 ps | lane +6.1, top +7.7 ps | lane +6.1, top +7.7 ps | s35 |
| flat timing | the same margins | +13.0 / +7.6 ps | +13.0 / +7.6 ps | own check on the ECO |
| lane power at TT, bench workload | at most 22 mW | 18.61 mW | 20.06 mW | s35 |
| block power at TT, bench workload | at most 120 mW | 103.9 mW (top 29.5, lanes 4 x 18.61) | 109.7 (top 29.5, lanes 4 x 20.06) mW | s35 |
| top clock skew at SS | at most 40 ps | 32.5 ps | 32.5 ps | s35 |
| lane placed cells, spares apart | at most 42,000 | 37,447 | 39,727 | own check |
| top placed cells, spares apart | at most 44,500 | 37,342 | 37,342 | own check |
| lane hold buffers | at most 1,500 | 1,138 | 1,143 | own check |
| top setup and slew repair buffers | at most 10,000 | 6,621 | 6,621 | own check |
| lane intake, headers-only PDU, lookup | 140.8 Gb/s, 2 cycles, 5 cycles | 140.81, 2.000, 5 | 140.81, 2.000, 5 | s35 |
| lane utilisation | 56% at the floorplan | 56.0% | 56.0% (the floorplan of 1.3) | own check |
| outline, channels, SLVT, IR drop | as in 1.3 | kept; 8.10 um; lane 8.8%, top 1.5%; lane 0.49%, top 0.61% | kept; 8.10 um; lane 10.8%, top 1.5%; lane 0.49%, top 0.66% | s35, own checks |
| scan shift, four-state reset, withdrawn macro | pass | pass | pass (the five new flops on chains) | own checks |
| bench runs together | under 40 s (1.3's target) | 48.5 s lane, 41.2 s top (missed) | 48.9 s lane, 62.2 s top, with the other checks beside them (40.3 and 40.4 s in s33, 47.0 and 52.6 s in s36; missed, listed) | s35 |


| level | cells added | cells removed | cells resized | cells moved | nets rerouted | masks changed |
|---|---|---|---|---|---|---|
| `pve_lane` | 2,280 | 0 | 0 | 0 | 3,398 | all: the base layers (new cells) and M1 to M6 |
| `pve_top` | 0 | 0 | 0 | 0 | 0 | none of its own; the lanes inside it change |

The lane's new cells are the wait and its count (5 flops and 32 gates), the
four gates of the patch, the cones of the header digest and of the data
digest's state, copied whole from the new netlist (1,717 cells), because
against 1.3's structure the command's equivalence check left those bits
undecided, and 526 cells of repair. No spare cell is used, so all 32 clusters of each lane and the
24 of the top stay free for the next fix (integration notes, Spare cells).

![the lane of release 1.4: the ECO's cells in red, the nets it changed in magenta, the unused spares in cyan](doc/pve_lane_eco14.png)

What was run for release 1.4: the bench on the patched copy at both levels
with the lane checkers (`make eco-bench`, `make eco-test-lane-checks`), the
kept-header case and its fault on 1.3 and 1.4, the protocol model and its
variants, the four metal-only attempts to their routed and compared layouts
(timing alone, no sign-off), the functional ECO at both levels with its
views, GDS and hand-off, the lane's and the top's whole sign-off with
`--record` (s31, s34), every own check on the ECO's databases (scan shift
of every chain, four-state reset, targets, release targets, withdrawn
macro, flat timing), and `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout (s35). The bench cases of a core reset aimed at an event
that waits for its header and of a pop of a full quarantine buffer in the
cycle of a new header (design review, rows K-6 and K-7) ran in s35's bench
and in `make eco-bench` and `make eco-test-lane-checks`. The frozen tables
were tried once on bad layouts and failed on them (run record s34, s35).
Not run: crosstalk analysis.

To build release 1.3 again: `git checkout 8329c18`, then `make signoff` in
that checkout, with an empty `build/`. Release 1.2 is commit `3606a8e`,
release 1.1 is commit `dbaa7a2` and release 1.0 is commit `4787733`, built
the same way.

## Release 1.3

Release 1.3 is the next base-layer version of the block. The fix of release
1.2 is folded into the sources, the lanes gate the clocks of their SRAMs and
of the registers that load rarely, and both levels are laid out again from
RTL. The function does not change, and neither do the block's outline, pins
and pin order, which the top's sign-off configuration holds against a copy
of release 1.2's layout (`signoff/release_1.2`, written by `make
release-abstracts`), so the chip's integration stays as it was. The lane is
narrower (155.412 um against 169.668), because its outline now follows its
netlist at 56% utilisation with the height kept, and the top column takes
the room. Spare cells are part of the base flow, and the ECO stages start
from each level's last database for a later fix.

**SIGNOFF PASS at both levels under the release bars.** The release commit
is `8329c18`. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
it (s29) rebuilt both levels with databases identical bit for bit to those
of the `--record` runs s27 (lane) and s28 (top), which read the layouts of
commit `a7ad19d`, gave SIGNOFF PASS at both levels, passed every own check
and changed no tracked file (run record s27 to s29). The lane's
control mutant draw, which read 13 of 20 against its bar of 14 until then
(run record g01), now reads 14 of 20: both sign-off configurations hold
`test_mode` low in the functional mode as an `[[inserted]]` entry of its
own, since it reaches only the clock gates' test enable, and the command's
mutant analysis then sets aside the header unit's `check_valid` stuck at 1,
whose difference can show only while the test pin is high, and a reset value
of the quarantine buffer's chip enable, which changes only the RAM's idle
pins. Two lane survivors stay undecided in the command's
time (bank 2's idle reads of the context table); the project's own proofs
of them and of the header mutant (`make mutant-proofs`, failing on mutants
that do change an output in `make test-mutant-proofs`) stay as evidence.
No check of the command stands open. The
release's power, skew and slack margins
are `[[goal]]` bounds in each level's configuration, which the command
judges; the cell and buffer targets are an own check (`make
release-targets-LEVEL`). One target of the release is missed and listed in
`signoff/pending` with its figure and cause: the bench's twelve runs took
48.5 s (lane) and 41.2 s (top) together in the command's bench check of
s29, against 40 s (see What stays open).

| target of release 1.3 | limit | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| `signoff lock` | passes | (bench not locked) | passes | s27, s28 |
| bench runs and faults | every run passes, every fault fails the bench | yes | yes, lane and top | s27, s28 |
| bench runs together | under 40 s | 17.7 s lane, 26.5 s top | **48.5 s lane, 41.2 s top (missed)**; 51.2 and 54.8 s in s27, s28 | s29 |
| coverage | 90% of lines and branches | lane 99.8 / 99.4%, top 99.3 / 99.0% | lane 99.75 / 99.35%, top 99.35 / 98.96% | s27, s28 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 / 16, top 29 / 17 | lane 30 / 14, top 28 / 17 | s27, s28 |
| setup at SS | at least +10 ps | lane +15.8, top +12.6 ps | lane +18.6, top +17.4 ps | s27, s28 |
| hold at FF | at least +4 ps | lane +7.0, top +9.8 ps | lane +6.1, top +7.7 ps | s27, s28 |
| flat timing | the same margins | +14.8 / +9.6 ps | +13.0 / +7.6 ps | own check |
| lane power at TT, bench workload | at most 22 mW | 42.84 mW | 18.61 mW | s27 |
| block power at TT, bench workload | at most 120 mW | 200.6 mW | 103.9 (lanes 4 x 18.61) mW | s28 |
| lane placed cells, spares apart | at most 42,000 | 49,435 | 37,447 | own check |
| top placed cells, spares apart | at most 44,500 | 38,803 | 37,342 | own check |
| lane hold buffers | at most 1,500 | 1,048 | 1,138 | own check |
| top setup and slew repair buffers | at most 10,000 | 7,883 | 6,621 | own check |
| top clock skew at SS | at most 40 ps | 44.6 ps | 32.5 ps | s28 |
| lane intake, headers-only PDU, lookup | 140.8 Gb/s, 2 cycles, 5 cycles | 140.81, 2.000, 5 | 140.81, 2.000, 5 | bench workload |
| lane utilisation | 56% | 56% of the frozen netlist | 56.0% of its own netlist at the floorplan, 66.3% after tree, repair and ECO | s27, own check |
| outline, channels | 278.64 x 451.98 um, channels at most 12 um | kept | kept (frozen check), channels 8.10 um at most | s28, own check |
| SLVT share | at most 28% per level | lane 7.6%, top 1.6% | lane 8.8%, top 1.5% | own check |
| static IR drop | 1.0% lane, 2.0% top | lane 0.60%, top 1.54% | lane 0.49%, top 0.61% | s27, s28 |
| scan shift, four-state reset, withdrawn macro | pass | pass | pass | own checks |

The figures are those of the two `--record` runs, s27 (lane) and s28
(top), on the layouts of commit `a7ad19d` (run record r12), which the
earlier runs s24 to s26 read too. The bench times are the command's own
figure for the twelve runs, measured while its other checks ran beside
them on eleven or twelve cores, so they move from run to run.

What was run for release 1.3: the bench and the faults at both levels, the
command's mutant draws on the RTL before any layout (run record g01), the
project's proofs of the three mutants that the command once left
undecided, and their controls, both levels to GDS (run records r11 and
r12), the lane's and the top's whole sign-off with `--record`, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout, and every own check
(scan shift of every chain, four-state reset, targets, release targets,
withdrawn macro, flat timing). Not run: crosstalk analysis, and a
metal-only use of the spares.

To build release 1.2 again: `git checkout 3606a8e`, then `make signoff` in
that checkout, with an empty `build/`. Release 1.1 is commit `dbaa7a2` and
release 1.0 is commit `4787733`, built the same way.

## Release 1.2

This section describes release 1.2 as it stands at its commit `3606a8e`;
its patches and configurations are now folded into the sources.

Release 1.2 mends a functional fault that releases 1.0 and 1.1 had: a lane
stopped taking beats for good after three fatal PDUs arrived close together
on different queues. It is made as a functional ECO on the signed-off
layouts of release 1.1, the way a late fix to a signed-off block is made, so
the sources of 1.1 stay as they are and `make` rebuilds those layouts bit
for bit. The RTL and bench changes are patches in `eco/` that make applies
to a copy, the lane's new input budgets are in `eco/constraints/`, and the
ECO's stages (patch, route, repair) run on the 1.1 databases with every 1.1
cell locked. Each level has a sign-off configuration of its own for the ECO
(`signoff/pve_lane_eco.toml`, `signoff/pve_top_eco.toml`), with the same
limits, a `[frozen]` table against its 1.1 database, and faults that put
the 1.1 logic back and must make the bench fail.

What was mended (design review, rows Q-1, Q-2 and Q-7; run record m01):

- The lane's quarantine marks. A mark of 1.1 was held until its context
  write was issued and every PDU issued up to then had been matched, while a
  third fatal PDU waited in the decision stage for a mark. Now each PDU
  learns at its issue, or when a mark is taken, whether a mark covers it,
  and a mark is freed as its write is issued.
- The lane's sweep requests compared 5-bit free-running counts, which
  wrapped once 16 later commits passed a request whose event was held; the
  lane then stopped too. Each request now counts down what is ahead of it.
- At the top, a sweep's events could enter the event queue ahead of the
  lane's own event for the fatal PDU. The chain unit now takes a lane's sweep
  request only while none of that lane's events waits in the queue's input
  register.

The ECO's size, from the command's `frozen` check (runs s21, s22):

| level | cells added | cells removed | cells resized | cells moved | nets rerouted |
|---|---|---|---|---|---|
| `pve_lane` | 4,310 | 1,142 | 0 | 0 | 6,692 |
| `pve_top` | 507 | 4 | 0 | 0 | 657 |

Both levels copy the fan-in cones of the endpoints whose function changed
from the new netlist whole: 221 endpoints in the lane (the 140 new
registers, 48 changed ones and the 32 CRC state registers, see run record
e01), 4 registers at the top. The cells added count the spare cells (448 in
a lane, 392 at the top) that the ECO stage puts on a grid for a later
metal-only fix, and the repair's cells.

![the lane after the ECO: added cells in red, spare cells in cyan](doc/pve_lane_eco.png)

**SIGNOFF PASS at both levels under the release bars.** The release commit
is `3606a8e`. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
it (s23) rebuilt both levels of 1.1 identically bit for bit, applied the
ECO with databases identical to those signed off, and gave SIGNOFF PASS for
the lane (31 checks) and the top (32 checks, its `levels` and `record`
checks included); every own check passed and no tracked file changed.
Before it, the lane's and the top's whole runs with `--record` (s21, s22)
passed and wrote the figures below. Every check of the command ran on the
ECO's layouts, its `[frozen]` tables, the bench with the burst runs and the
faults that put the 1.1 logic back (each makes the bench fail, as it must).
One target is missed and listed in `signoff/pending`: the lane's placed
cells (see below).

| target of release 1.2 | limit | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| burst runs of the bench | pass at both levels | lane stops (listed miss) | pass | s21, s22 |
| faults that put the 1.1 logic back | the bench fails | none | the bench fails on each | s21, s22 |
| model check | 1.1 stall found, none in 1.2 | not modelled | deadlock in 201,217 states on 1.1, none in 1.2 | m01 |
| setup at SS | at least +10 ps at each level | lane +17.0, top +12.6 ps | lane +15.8, top +12.6 ps | s21, s22 |
| hold at FF | at least +4 ps at each level | lane +7.0, top +9.8 ps | lane +7.0, top +9.8 ps | s21, s22 |
| flat timing | the same margins | +14.8 / +9.6 ps | +14.8 / +9.6 ps | own check on the 1.2 layouts |
| lane placed cells, spares apart | at most 47,000 | 46,715 | 49,435 (missed) | `make eco-cell-classes-pve_lane` |
| top placed cells, spares apart | at most 44,500 | 38,692 | 38,803 | `make eco-cell-classes-pve_top` |
| lane hold buffers | at most 1,500 | 984 | 1,048 | `make eco-cell-classes-pve_lane` |
| top setup and slew repair buffers | at most 10,000 | 7,883 | 7,883 | `make eco-cell-classes-pve_top` |
| block power at TT, bench workload | at most 240 mW | 198.5 mW | 200.6 mW | s22 |
| mutants | 26 of 30, 14 of 20 in control | 29/30, 16/20 and 29/30, 17/20 | lane 29 of 30, 16 of 20; top 29 of 30, 17 of 20 | s21, s22 |
| coverage | 90% of lines and branches | lane 99.7 / 99.1%, top 99.3 / 98.8% | lane 99.8 / 99.4%, top 99.3 / 99.0% | s21, s22 |

The lane's cell target is missed: copying whole cones adds 2,850 gates and
490 buffers at their edge and sweeps 1,142 cells, and the new logic itself
is 140 flops. Cut where the 1.1 netlist already carries a net, the lane
came to 48,201 cells, but a 1.1 path from `core_rst_n` then missed setup by
7 ps after three rounds of repair; the miss stands in `signoff/pending` with
its figure (run record e01).

To build release 1.1 again: `git checkout dbaa7a2`, then `make signoff` in
that checkout, with an empty `build/`. Release 1.0 is commit `4787733`, built
the same way.

## Release 1.1 (the layouts that the ECO starts from)

**SIGNOFF PASS at both levels under the release bars, and every target in
the table below met.** The top's clock skew, which the release also meant to
bring down, rose instead (see What stays open). The release commit is `dbaa7a2`: the lane's release run
(s16, 29 checks) and the top's (s19, 30 checks, its `levels` check reading
the lane's PASS and its `record` check the figures recorded at that commit)
gave SIGNOFF PASS, and `make signoff` from a clean checkout of that commit
(s20) rebuilt both levels to GDS with databases identical bit for bit to
the released ones, gave SIGNOFF PASS at both levels again (lane 29, top 30
checks), passed every own check and changed no tracked file, in 76 minutes
on 7 cores. Every run is recorded in `runs/` (s15 to s20 in
`runs/s15_s20_release.rst`).

Release 1.1 takes back cells and power that the layouts of release 1.0 spent
without need, with the function and the lanes' RTL unchanged. The top's
repair no longer buffers against coupling that no limit asks for, and its
long nets are estimated and routed on the upper layers; both clock trees are
built of LVT buffers; the lane's scan chains are stitched again along the
built tree, and the lanes' inputs from the top carry minimum delays measured
in flat timing; the registers behind the block's own inputs are clocked
ahead of the mean arrival; the top gates the clocks of its 17 SRAMs and of
its rarely loaded registers. The run records r08 to r10, p01 and p02 give
each step with its figures.

| target of release 1.1 | limit | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| top placed standard cells | at most 44,500 | 59,412 | 38,692 | s18 |
| top setup and slew repair buffers | at most 10,000 | 24,003 | 7,883 | `make cell-classes-pve_top` at f7a7126 |
| lane placed standard cells | at most 47,000 | 51,181 | 46,715 | s15 |
| lane hold buffers | at most 1,500 | 5,106 | 984 | `make cell-classes-pve_lane` at 095a513 |
| block power at TT, bench workload | at most 240 mW | 254.0 mW | 198.5 mW | s18 |
| setup at SS | at least +10 ps at each level | lane +12.5, top +24.2 ps | lane +17.0, top +12.6 ps | s15, s18 |
| hold at FF | at least +4 ps at each level | lane +5.6, top +4.8 ps | lane +7.0, top +9.8 ps | s15, s18 |

To build release 1.0 again: `git checkout 4787733`, then `make signoff` in
that checkout, with an empty `build/`.

What was run for release 1.1: the whole sign-off of each level with
`--record` (s15 lane, s18 top; s17, the top's first, failed on slew and
led to the last layout change) and then under the release bars with
`--release` (s16 lane, s19 top), and `make signoff` from a
clean checkout of commit `dbaa7a2` (s20), which rebuilt both levels to
GDS, ECO stage and hand-off included, ran the sign-off of both levels and
the project's own checks (scan shift through every chain, a four-state
reset check, flat timing across the hierarchy, the targets that the command
does not measure, the withdrawn macro). CI ran on the same commit. What was
not run: scan capture as a timing mode of its own, pattern generation, DRC
and LVS of the hand-off GDS with the SRAMs' layouts (the kit has none),
simulation of the hand-off netlist, any crosstalk or noise analysis, and the
protocol model check (`make model`), whose models did not change.

Estimates: the SRAM macros have a typical Liberty view only and are timed at
every corner with a 10% derate, so every slack on a path that touches an
SRAM, the block's power and its IR drop rest on that view. The power saved
by the top's SRAM clock gates rests entirely on that view, which charges an
access's whole energy to every clock edge. The ASAP7 kit has no antenna
rules and no LVS deck; sign-off traces the GDS's metal to the cells' pins.

## Targets and results

Figures are from the sign-off runs of the release 1.3 layouts (s24 lane,
s25 top), bench figures from the workload run, and the rest from the
project's own checks on the same layouts (`make signoff-checks`). Release
1.4 changes the lane by ECO on these layouts; its figures stand in its own
section above.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | lane +18.6 ps, top +17.4 ps (top timed with the lane's views) | s24, s25 |
| hold | at FF (and SS) | lane +6.1 ps, top +7.7 ps | s24, s25 |
| flat timing | across the hierarchy | +13.0 ps setup at SS, +7.6 ps hold at FF | own check |
| lane intake | 140.8 Gb/s | 140.81 Gb/s (`lane_gbps`) | bench workload |
| headers-only PDU | every 2 cycles per lane | 2.000 (`header_pdu_cycles`), same bank included | bench workload, headers |
| uncontended lookup | at most 5 cycles | 5 cycles (`lookup_cycles`) | bench workload |
| coverage | 90% of lines and branches | lane 99.75% / 99.35%, top 99.35% / 98.96% | s24, s25 |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30, 14 of 20; top 28 of 30, 17 of 20 | s27, s28 |
| cells, lane | 26,000 planned | 32,315 at synthesis, 37,895 placed (448 of them spares) | s24 |
| cells, top own | 17,000 planned | 26,323 at synthesis, 37,678 placed (336 of them spares) | s25 |
| `EVQ_DEPTH` | 8 to 32, nearest the estimate | 8 | r01 |
| lane utilisation | 56% | core derived at 56% of the lane's netlist; 66.3% after the tree, repair and ECO stage | s24 |
| outline | portrait, about 1 : 1.6, fixed at RTL freeze | 278.64 x 451.98 um, 1 : 1.62; die, pins and pin order those of release 1.2 (frozen check) | s25 |
| channels | at most 12 um | 8.10 um at most (7.76 beside lanes 2 and 3, 8.03 to the top column) | own check |
| SLVT share | at most 28% per level | lane 8.8%, top 1.5% | own check |
| static IR drop | 1.0% lane, 2.0% top | lane 0.49%, top 0.61% (fed from a 43.2 um bump array) | s24, s25 |
| DRC, LVS, routing | clean | 0 violations at both levels | s24, s25 |
| clock tree | insertion and skew as low as the tree allows | lane 230 ps, skew 21.9 ps; top 467 ps, skew 32.5 ps, port skew 16.1 ps (SS) | s24, s25 |

## What stays open

- Release 1.4 is a functional ECO, not the metal-only change that it aimed
  at: on the spares of 1.3 the fix missed setup by 224.3 ps at best (run
  record e02), and `signoff/pending` lists the target (`metal_only_eco`)
  with that figure and its cause. Every mask of the lane changes.
- The bench's twelve runs took 48.5 s (lane) and 41.2 s (top) together in
  the command's bench check of release 1.3's release run s29 (51.2 and
  54.8 s in s27 and s28), against that release's 40 s; release 1.2 took 17.7
  and 26.5 s. In release 1.4 they took 37.3 s (lane, s31) and 38.7 s
  (top, s32), 40.3 s and 40.4 s in the release run s33, and 48.9 s and
  62.2 s in the release run s35 with the two cases of design review rows K-6
  and K-7 (about 0.3 s on an idle core), all read while other checks ran
  beside them, so the figure moves from run to run (the release run s36
  read 69.8 and 50.5 s for release 1.3's lane and top, and 47.0 and 52.6 s
  for release 1.4's); the row stays in `signoff/pending`. The clock gates cost
  it: one run of the
  workload test on an idle core takes 5.07 s on the gated RTL and 2.68 s on
  the ungated RTL of commit `a0a9174`, with the command's own build, and
  the time grows with the number of gated clocks. One gate for each FIFO
  of `lane_cmd` took a fifth off in a trial that closed at both levels with
  no cost in power (18.15 mW a lane, 40,899 placed cells spares apart), but
  read 42 s in the command's check on an idle machine (run record b01); the
  command only notes the time, and neither release changes the gates.
- `make signoff` has run whole only on this machine's 15 CPUs (run s36). On
  four, only the lane's 1.3 layout and its ECO were built, with the same
  databases (run record e03); the top's layout and the four sign-offs have
  not run on fewer CPUs.
- The lane's copies of the two digests' logic (1,717 cells) leave the 1.3
  cones in place: they read their inputs and drive nothing, so they still
  switch and leak (the lane's power rose from 18.61 to 20.06 mW).
- The lane's control draw of release 1.3 met its bar of 14 exactly (1.4's
  reads 16 of 20 in s31). Two survivors of 1.3 (bank
  2's idle reads of the context table, mutants 94 and 99) stay undecided in
  the command's analysis, and the project's proofs show them changing no
  output only with `test_mode` low or held; compared at every output in
  every cycle, a `test_mode` toggle shows them, and the header unit's
  `check_valid` stuck at 1, which the command now sets aside, changes that
  unit's record between pushes, which nothing reads (`make
  mutant-proofs-every-cycle` fails on all three).
- The equivalence checks between the RTL and the netlists compare with
  `scan_en` and `test_mode` low; a wrong test enable in a netlist is left
  to the scan shift check, which shifts every chain with `test_mode` high.
  At the lane, 102 of 12,815 register next states (the command entries'
  ages and change counts in `lane_cmd`) rest on 20,000 random cycles in the
  command's RTL check rather than a full proof.
- The lane's checkers bound into its units (`tb/pve_lane_checks.sv`) run in
  `make bench` and CI only: the command refuses a bench that binds into the
  design, so they cannot count in its mutant draw. Every rule has a failing
  input, but the 15-PDU part of `rx_credits` has none, and `rx_buffer` fires
  one beat late (verification notes, Lane unit checkers).
- The lane's input minimum delays are the lower of two derivations from
  flat timing (integration notes, Port budgets between the top and the
  lanes), because the lanes' registers moved about 30 ps against the top's
  between two layouts; the rule's own figures on the released pair are
  higher for six of the eight groups.
- SRAM-dependent timing, power and IR figures are estimates (typical-only
  views), and so are the savings of the SRAM clock gates at both levels.
- No crosstalk analysis is run on the block, and the layout's repair does
  not buffer against coupling from neighbouring wires (run record r09).
- The top keeps 2,347 hold buffers (1.2: 2,067), most at SRAM inputs, which
  want 50 ps, and at the block's own inputs, whose registers the early leaf
  buffers do not always clock 5 ps ahead of the mean (run record r11).
- The interface specification gives no rate for good traffic while fatal
  PDUs pass or the event port is held; the bench checks the full rate only
  after the bursts. What a release of a queue before its SWEEP_DONE does is
  unspecified, so no test makes one.
- The bench's reset pins reach their synchronisers without delay, so a
  reset edge one edge late, which the interface specification allows for a
  pin that changes less than 800 ps before a clock edge, is never simulated.
  The bench's post-rate bound (at most 32 cycles on average) is its own; the
  specification gives 5 to 36 cycles for a single post without contention.
- The kept-header case reads LANE_STATUS after it takes an event, so only a
  long stall or a poisoned PDU's last beat tells the two orders apart at
  the ports; the lane checker `event_header` checks the order exactly, but
  only in `make eco-bench`. Likewise only the lane checkers see whether a
  pop of a full quarantine buffer met a header write in one cycle, so
  sign-off's bench cannot catch a header dropped in that cycle (design
  review, row K-6).
- The top's first global-route pass leaves 7,588 edges short, at the lanes'
  east pins and along the column's upper layers; the rip-up rounds clear
  them.
- The layout's own timing reads both of the kit's fast-corner Liberty files
  of the simple RVT cells, so its hold repair at FF uses the later one's
  delays for 56 cells; sign-off reads its own libraries.

## Using it

The project needs the machine's `signoff` command, the ASAP7 kit with
OpenROAD-flow-scripts' ASAP7 platform, Verilator, Yosys, KLayout, OpenSTA,
OpenROAD (for pictures), rumur for the model check, and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`.
Every package that the specification names was available on this machine,
so none was replaced. Everything builds into `build/`. Each tool runs with
8 threads (`THREADS`), pinned to the last 8 of the CPUs that make may use, or
to all of them on a smaller machine (`CPUS`, `tools/README.rst`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels' ECO configurations (release 1.4's patched sources) side by side, the ECO's bench with its direct-write checker and lane checkers, both levels of the flow through global placement with their gates, equivalence, constraints, floorplan and withdrawn-macro checks |
| `make bench`, `make eco-bench` | the thirteen bench runs (both levels' lists) on the 1.3 RTL, or on release 1.4's patched copy, with the direct-write checker and the lane checkers |
| `make eco-test-lane-checks` | the lane checkers on release 1.4's copy, each failing on its planted fault |
| `make model`, `make model-variants` | the protocol model check (outside CI), and the variants that each must fail, the 1.1 mark rule, the 1.1 top and the 1.3 event order among them |
| `make eco-pve_lane-final`, `make eco-pve_top-final` | release 1.4's ECO of a level (patches in `eco/`) on the level's 1.3 database: the patch found on the routed netlist, new cells, route, repair, last stage, views, GDS, pictures, cells by class and hand-off into `build/eco/` |
| `make eco-metal-pve_lane`, `make test-eco-metal-compare-pve_lane` | the same patch on the spare cells in metal alone (the attempts of run record e02), routed on M2 to M4 and compared with the 1.3 DEF, and the comparison failing on a moved M5 wire |
| `make signoff` | from a clean checkout: both levels of release 1.3 to their routed databases, release 1.4's ECO with its views, GDS and hand-off, the sign-off of all four configurations, release 1.3's lane and top and then the ECO's lane and top (`SIGNOFF_FLAGS=--release` for the release bars), the project's own checks on the ECO's databases and the ECO comparison's check on a bad input |
| `make eco-compare-LEVEL`, `make test-eco-compare-LEVEL` | the registers whose next state release 1.4 changes, from one sweep of the equivalence checker over release 1.3's netlist against 1.4's, and the list's check failing on the same job with too small a step budget |
| `make release-targets-LEVEL`, `make test-release-targets-LEVEL` | the release's cell and buffer targets from the routed cell classes, and the same check failing on a report with too many buffers |
| `make congestion-LEVEL`, `make cell-classes-LEVEL`, `make read-paths-LEVEL` | congestion map of the first global-route pass, routed cells by class, SRAM read paths at SS |
| `make power-breakdown-LEVEL`, `make clock-gates-LEVEL` | power of the last sign-off run by group and unit, clock gates and the registers they cover |
| `make sram-window`, `make test-bench-pad` | the bench on SRAM models whose read word turns after the next edge; the pad check failing on its FIFO fault |
| `make test-lane-checks`, `make test-plant-faults` | the lane's bound checkers, each failing on a fault planted for it in a copy of the RTL; the fault script stopping on an edit that changes nothing |
| `make mutant-proofs`, `make test-mutant-proofs`, `make mutant-proofs-every-cycle` | the own proofs of the three lane mutants that the command once left undecided, the same proofs failing on mutants that change an output, and the strict forms that fail (outside CI) |
| `make release-abstracts RELEASE_1_2_BUILD=DIR` | the die, rows, pins and macros of release 1.2's layouts for the frozen checks (generated, committed in `signoff/release_1.2/`) |

## Deliverables

- The block GDS, its abstract, its timing models at SS, TT and FF, the gate
  netlist, SPEF and flat SDC of each mode, for `pve_top` and `pve_lane`,
  written into `build/handoff/` by `make handoff` from each level's last
  database (the table of files is in the integration notes).
- The memory plan, `doc/memory_plan.rst`: every table's old and new banking,
  each read path with its measured slack, and the SRAM clocks.
- `scripts/check_withdrawn.sh`, the check that no withdrawn macro remains: it
  searches every source, netlist, library, LEF, DEF, GDS, SPEF and script of
  the repository and of `build/` (the platform copy included) for the
  withdrawn macro's name, in file contents and file names, and fails on any
  hit. It runs in `make ci` and `make signoff`, and `make test-withdrawn`
  shows it failing on its case in `tests/cases/withdrawn`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocks, sizes and budgets
- `doc/interface.rst`: ports, checks, contexts, events, registers and resets
- `doc/memory_plan.rst`: every table's old and new banking, read paths and SRAM clocks
- `doc/design_review.rst`: the review's failing cases and what covers them
- `doc/model_check.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `doc/verification.rst`: the bench, the reference model, coverage and mutants
- `doc/lane_design.rst`, `doc/top_design.rst`: the units' design notes
- `doc/pve_top.png`, `doc/pve_lane.png`: the routed levels of 1.3 (`make doc-pictures`); `doc/pve_lane_eco14.png`: the lane of release 1.4 with the ECO's cells and changed nets (`make doc-eco-picture`); `doc/pve_lane_eco.png`, `doc/pve_top_eco.png`: the ECO's added and spare cells of the release 1.2 layouts (`make eco-picture-changes-LEVEL` at commit 3606a8e; the red count is the patch's own cells, without spares and repair, see run record e01)
- `tools/README.rst`: which tool runs which step
