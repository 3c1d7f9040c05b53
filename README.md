# ASTRAGAL-PVE

ASTRAGAL-PVE is the NVMe/TCP receive PDU validation engine of a storage
SmartNIC. It takes the PDUs of one 400GbE port on four 128-bit lanes, checks
each PDU's header, digests and command against its queue and command
contexts, and forwards the good ones, realigned to their data offset, to the
placement DMA. Fatal errors quarantine the queue, and a sweep aborts its
outstanding commands. It is built in ASAP7 at 1.1 GHz on the SRAM release
that withdraws the 256x64 macro: four identical lane partitions (`pve_lane`)
and a top (`pve_top`) that owns the 2,048 shared command contexts.

![pve_top after routing](doc/pve_top.png)

**Status: not signed off.** Both levels are routed to GDS and have had
whole runs of the sign-off command, `signoff`, which is the project's
sign-off. The lane's latest run (s03) reads SIGNOFF OPEN: 23 checks pass and
all that fails is on the open list. Timing, DRC, LVS, routing, crossings and
equivalence pass at both levels. The open items are listed in
`signoff/pending`:

- Same-bank CapsuleResps of different slots on one lane take 2.375 cycles a
  PDU in the bench (3.000 sustained) against 2.0. Each one costs its
  single-port bank a lookup and a two-cycle change, so the plan's banking
  cannot meet the rate when one bank is kept busy. That failing bench run
  also stops gate simulation of that run, coverage and mutants.
- The top's static IR drop is 3.35% (VSS) and 3.09% (VDD), against its 2.0%
  share. The worst points are in the lanes.
- The top's sign-off stays open while the lane's own run is not a PASS.

## Targets and results

Figures come from the sign-off runs s01 and s03 (lane) and s02 (top), made on
the layouts of commit `bb3bcf6` with the configurations of commit `57b6f20`. The bench figures come from the workload run.
Every run is recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 909 ps at SS, 0.63 V, 100 C, 5% OCV | lane +16.5 ps, top +14.4 ps (top timed by the lane's views) | s01, s02 |
| hold | at FF | lane +8.2 ps, top +9.0 ps | s01, s02 |
| flat timing | across the hierarchy | +11.3 ps setup at SS, +8.0 ps hold at FF | f01 |
| lane intake | 140.8 Gb/s | 140.81 Gb/s (`lane_gbps`) | bench workload |
| headers-only PDU | every 2 cycles per lane | 2.000 (`header_pdu_cycles`), and 2.000 on four lanes with random slots; same bank 2.375 (open) | bench workload, headers |
| uncontended lookup | at most 5 cycles | 5 cycles (`lookup_cycles`) | bench workload |
| cells, lane | 26,000 planned | 38,197 at synthesis, 48,002 placed | s01 |
| cells, top own | 17,000 planned | 21,135 at synthesis, 43,909 placed | s02 |
| block | about 121,000 cells, 37 macros | 173,923 cells, 37 macros, no 256x64 | s02 |
| `EVQ_DEPTH` | 8 to 32, nearest the estimate | 8 | r01 |
| lane utilisation | 56% | core sized at 56% of the synthesised area; 67.3% after the tree and repair | s01 |
| outline | portrait, about 1 : 1.6 | 274.9 x 441.2 um, 1 : 1.61 | s02 |
| channels | at most 12 um | 8.06 um | own check |
| SLVT share | at most 28% per level | lane 10.2%, top 21.8% | r04, r05 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.68%, top 3.35% (open) | s01, s02 |
| DRC, LVS, routing | clean | 0 violations at both levels | s01, s02 |

## Using it

The project needs the machine's `signoff` command, the ASAP7 kit with
OpenROAD-flow-scripts' ASAP7 platform, Verilator, Yosys, KLayout, rumur for
the model check, and the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst`. Everything builds into `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sources and bench at both levels, the lane through placement with its gates, equivalence, constraints, floorplan and withdrawn-macro checks |
| `make bench` | the twelve bench runs on the RTL |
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
