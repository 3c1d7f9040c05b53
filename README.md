# ASTRAGAL-PVE

ASTRAGAL-PVE is the NVMe/TCP receive PDU validation engine of a storage
SmartNIC. It takes the PDUs of one 400GbE port on four 128-bit lanes, checks
each PDU's header, digests and command against its queue and command
contexts, and forwards the good ones, realigned to their data offset, to the
placement DMA. Fatal errors quarantine the queue, and a sweep aborts its
outstanding commands. It is built in ASAP7 at 1.1 GHz on the SRAM release
that withdraws the 256x64 macro: four identical lane partitions (`pve_lane`)
and a top (`pve_top`) that owns the 2,048 shared command contexts.

![pve_top after routing](doc/pve_top_small.png)

**Status: SIGNOFF PASS at both levels.** The RTL is frozen, and the block
outline with it. Both levels were built to GDS by `make` on the frozen RTL
and run whole by the sign-off command, `signoff`, which is the project's
sign-off: the lane's run (s07) and then the top's (s08) read SIGNOFF PASS,
the top's `levels` check included. The project's own checks (scan shift
through every chain, four-state reset, flat timing across the hierarchy, the
targets that the command does not measure and the withdrawn macro) pass on
the same layouts, and `signoff/pending` is empty. `make signoff` from a
clean checkout of commit `db28bca` then rebuilt both levels and gave the same
verdicts (SIGNOFF PASS, lane 28 and top 30 checks, `record` included) with
every own check passing.

The RTL froze after one architecture change: direct commits, which let a
lane commit write its command context without a read while its view of the
word is current. They were reviewed, model-checked and tested before the
layouts were redone (design review R3-2 and D-1 to D-5), and they bring
same-bank headers-only CapsuleResps to one PDU every two cycles.

The proposed block outline, derived in the plan from the lane's area at 56%
utilisation, the top column and the 8 um channels, is a die of 278.64 x
451.98 um (1 : 1.62), 125,941 um2, which the limits can carry as the goal on
`die_area_um2`.

Still open or only estimated:

- The outline's goal is proposed here and not yet in the limits.
- Timing, power and IR figures that touch the SRAMs rest on their typical-only
  views with a 10% derate, so they are estimates.
- The bench's direct-write checker runs on the RTL only (`make bench`, CI);
  the sign-off bench looks at the ports alone and the netlist runs do without it.
- A run of one command's C2HData keeps the direct path for 32 to 63 cycles
  after its lookup and then commits by read-modify-write, which still holds
  the lane's rate while nothing else needs the bank.
- Eight mutants of the lane's draws and six of the top's survive within the
  bars, with no test that catches them yet (listed in the runs' reports).

## Targets and results

Figures come from the sign-off runs s07 (lane) and s08 (top), made on the
layouts of commit `cb674f0` with the configurations of commit `c787dde`, and
from the project's own checks on the same layouts. The bench figures come
from the workload run. Every run is recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | lane +12.5 ps, top +16.0 ps (top timed by the lane's views) | s07, s08 |
| hold | at FF (and SS) | lane +5.6 ps, top +8.4 ps | s07, s08 |
| flat timing | across the hierarchy | +10.8 ps setup at SS, +5.2 ps hold at FF | own check |
| lane intake | 140.8 Gb/s | 140.81 Gb/s (`lane_gbps`) | bench workload |
| headers-only PDU | every 2 cycles per lane | 2.000 (`header_pdu_cycles`), same bank included | bench workload, headers |
| uncontended lookup | at most 5 cycles | 5 cycles (`lookup_cycles`) | bench workload |
| coverage | 90% of lines and branches | lane 99.7% / 99.6%, top 99.3% / 99.1% | s07, s08 |
| mutants | 26 of 30, 14 of 20 in control | lane 26 of 30, 16 of 20; top 28 of 30, 16 of 20 | s07, s08 |
| cells, lane | 26,000 planned | 40,961 at synthesis, 51,181 placed | s07 |
| cells, top own | 17,000 planned | 29,775 at synthesis, 60,033 placed | s08 |
| block | about 121,000 cells, 37 macros | 193,593 cells at synthesis, 37 macros, no 256x64 | s08 |
| `EVQ_DEPTH` | 8 to 32, nearest the estimate | 8 | r01 |
| lane utilisation | 56% | core sized at 56% of the frozen netlist; 66.8% after the tree and repair | own check |
| outline | portrait, about 1 : 1.6 | 278.64 x 451.98 um, 1 : 1.62 | s08 |
| channels | at most 12 um | 8.10 um | own check |
| SLVT share | at most 28% per level | lane 5.3%, top 27.4% | own check |
| static IR drop | 1.0% lane, 2.0% top | lane 0.48%, top 1.52% (fed from a 43.2 um bump array) | s07, s08 |
| DRC, LVS, routing | clean | 0 violations at both levels | s07, s08 |

## Using it

The project needs the machine's `signoff` command, the ASAP7 kit with
OpenROAD-flow-scripts' ASAP7 platform, Verilator, Yosys, KLayout, rumur for
the model check, and the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst`. Everything builds into `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, bench, coverage and mutants at both levels, the bench with its direct-write checker, the lane through placement with its gates, equivalence, constraints, floorplan and withdrawn-macro checks |
| `make bench` | the twelve bench runs on the RTL, with the direct-write checker |
| `make model` | the protocol model check (outside CI) |
| `make handoff` | both levels to GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of both levels and the project's own checks |

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocks, sizes and budgets
- `doc/interface.rst`: ports, checks, contexts, events, registers and resets
- `doc/memory_plan.rst`: every table's old and new banking and read path
- `doc/design_review.rst`: the review's failing cases and what covers them
- `doc/model_check.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`: the bench and the reference model
- `doc/lane_design.rst`, `doc/top_design.rst`: the units' design notes
- `tools/README.rst`: which tool runs which step
