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

## Release 1.0

**SIGNOFF PASS at both levels under the release bars.** The figures below
come from commit `4787733`: the release runs of the sign-off command,
`signoff run --release`, on the lane (s10, 29 checks) and then on the top
(s13, 30 checks, its `levels` check reading the lane's PASS), and `make
signoff` from a clean checkout of that commit (s14), which rebuilt both
levels to GDS with databases identical bit for bit to the released ones, gave
SIGNOFF PASS at both levels again, passed every own check and changed no
tracked file. Every run is recorded in `runs/`.

What was run: the whole sign-off of each level (bench, gate simulation,
coverage, mutants, equivalence, crossings, setup and hold in both modes at SS
and FF with extracted parasitics, port budgets, slew and capacitance,
placement, routing, the power grid, static IR drop, DRC and LVS, the goals
and the recorded figures), the project's own checks (scan shift through
every chain, a four-state reset check, flat timing across the hierarchy, the
targets that the command does not measure, the withdrawn macro), the
protocol model check (`make model`, outside CI: three models pass, in 48,
147 and 98 s) and CI (run c01). What was not run:
scan capture as a timing mode of its own, pattern generation, DRC and LVS of
the hand-off GDS with the SRAMs' layouts (the kit has none), and simulation
of the hand-off netlist.

Estimates: the SRAM macros have a typical Liberty view only and are timed at
every corner with a 10% derate, so every slack on a path that touches an
SRAM, the block's power and its IR drop rest on that view. The ASAP7 kit has
no antenna rules and no LVS deck; sign-off traces the GDS's metal to the
cells' pins.

## Targets and results

Lane figures are from s10, top figures from s13 (both on commit
`4787733`), bench figures from the workload run, and the rest from
the project's own checks on the same layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | lane +12.5 ps, top +24.2 ps (top timed with the lane's views) | s10, s13 |
| hold | at FF (and SS) | lane +5.6 ps, top +4.8 ps | s10, s13 |
| flat timing | across the hierarchy | +15.5 ps setup at SS, +5.2 ps hold at FF | own check |
| lane intake | 140.8 Gb/s | 140.81 Gb/s (`lane_gbps`) | bench workload |
| headers-only PDU | every 2 cycles per lane | 2.000 (`header_pdu_cycles`), same bank included | bench workload, headers |
| uncontended lookup | at most 5 cycles | 5 cycles (`lookup_cycles`) | bench workload |
| coverage | 90% of lines and branches | lane 99.7% / 99.1%, top 99.3% / 98.9% | s10, s13 |
| mutants | 26 of 30, 14 of 20 in control | lane 29 of 30, 16 of 20; top 29 of 30, 17 of 20 | s10, s13 |
| cells, lane | 26,000 planned | 40,961 at synthesis, 51,181 placed | s10 |
| cells, top own | 17,000 planned | 29,775 at synthesis, 59,412 placed | s13 |
| block | about 121,000 cells, 37 macros | 193,593 cells at synthesis, 37 macros, no 256x64 | s13 |
| `EVQ_DEPTH` | 8 to 32, nearest the estimate | 8 | r01 |
| lane utilisation | 56% | core sized at 56% of the frozen netlist; 66.8% after the tree and repair | own check |
| outline | portrait, about 1 : 1.6, fixed at RTL freeze | 278.64 x 451.98 um, 1 : 1.62; 125,940 um2 against the goal of 125,941 | s13 |
| channels | at most 12 um | 8.10 um | own check |
| SLVT share | at most 28% per level | lane 5.3%, top 2.8% | own check |
| static IR drop | 1.0% lane, 2.0% top | lane 0.48%, top 1.52% (fed from a 43.2 um bump array) | s10, s13 |
| DRC, LVS, routing | clean | 0 violations at both levels | s10, s13 |

## What stays open

No check fails and `signoff/pending` is empty. These weaknesses are known
and not fixed:

- SRAM-dependent timing, power and IR figures are estimates (typical-only
  views).
- The bench's direct-write checker runs on the RTL only (`make bench`, CI);
  the sign-off bench looks at the ports alone.
- A run of one command's C2HData keeps the direct path for 32 to 63 cycles
  after its lookup and then commits by read-modify-write, which still holds
  the lane's rate while nothing else needs the bank.
- One mutant of the lane's draw over all modules and four of its control
  draw survive, and one and three of the top's. None has a test: the
  verification notes argue for each that no port can show it, or that only
  the commit path or timing changes, which the specification leaves free.
- The layout's own timing reads both of the kit's fast-corner Liberty files
  of the simple RVT cells, so its hold repair at FF uses the later one's
  delays for 56 cells; sign-off reads its own libraries and passes hold.
- The ECO stage (`12_eco`) runs in `make signoff` on the finished database
  and mends what the layout's own extraction still flags at zero margin. On
  the release layouts it changed no cell at either level (s14). Sign-off
  reads the finish stage, so an ECO that did change cells would need the
  sign-off configuration pointed at its database.
- The top's first global-route pass still ends its main round with 42
  one-track edges short, most in the gcells just inside the lanes' pins; the
  rip-up rounds clear them (run record r07).
- In the lane, most hold buffers pad scan shift paths; ordering chains by
  clock arrival would save most of them (run record r07).
- The top's closest hold ends are AHB write-data inputs at +4.8 ps, held to
  a minimum input delay of 0 (run record s10_s14); the top's register tree
  has 38.2 ps of skew at SS.
- The layout pictures show the partitions, macros with their halos and the
  placed cells; the signal pins (0.024 x 0.084 um) are too fine for their
  scale, so their sides and spans are given in the integration notes.

## Using it

The project needs the machine's `signoff` command, the ASAP7 kit with
OpenROAD-flow-scripts' ASAP7 platform, Verilator, Yosys, KLayout, OpenSTA,
OpenROAD (for pictures), rumur for the model check, and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`.
Every package that the specification names was available on this machine,
so none was replaced. Everything builds into `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels side by side, the bench with its direct-write checker, both levels through global placement with their gates, equivalence, constraints, floorplan and withdrawn-macro checks (about 11 minutes on 15 cores, run c01) |
| `make bench` | the twelve bench runs on the RTL, with the direct-write checker |
| `make model` | the protocol model check (outside CI) |
| `make handoff` | both levels' hand-off views into `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, ECO stage and hand-off included, the sign-off of both levels and the project's own checks |
| `make congestion-LEVEL`, `make cell-classes-LEVEL`, `make read-paths-LEVEL` | congestion map of the first global-route pass, routed cells by class, SRAM read paths at SS |

## Deliverables

- The signed-off block GDS, its abstract, its timing models at SS, TT and
  FF, the gate netlist, SPEF and flat SDC of each mode, for `pve_top` and
  `pve_lane` (`make handoff`; the table of files is in the integration
  notes).
- The memory plan, `doc/memory_plan.rst`: every table's old and new banking
  and each read path with its measured slack.
- `scripts/check_withdrawn.sh`, the check that no withdrawn macro remains: it
  searches every source, netlist, library, LEF, DEF, GDS, SPEF and script of
  the repository and of `build/` (the platform copy included) for the
  withdrawn macro's name, in file contents and file names, and fails on any
  hit. It runs in `make ci` and `make signoff`, and `make test-withdrawn`
  shows it failing on its case in `tests/cases/withdrawn`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocks, sizes and budgets
- `doc/interface.rst`: ports, checks, contexts, events, registers and resets
- `doc/memory_plan.rst`: every table's old and new banking and read path
- `doc/design_review.rst`: the review's failing cases and what covers them
- `doc/model_check.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `doc/verification.rst`: the bench, the reference model, coverage and mutants
- `doc/lane_design.rst`, `doc/top_design.rst`: the units' design notes
- `doc/pve_top.png`, `doc/pve_lane.png`: the routed levels (`make doc-pictures`)
- `tools/README.rst`: which tool runs which step
