Runs
====

One row per run that decided something, newest last. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty; before the
clock tree the clocks are ideal. Hold is at FF once the tree exists. Area is
the standard-cell area without macros. Each run has a record beside this
page.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - c545965
     - pve_lane
     - synthesis
     - -5 (estimate)
     -
     -
     -
     -
     - 32,408
     - 5,122
   * - r01
     - b40748f
     - pve_top
     - synthesis
     - +3 (estimate)
     -
     -
     -
     -
     - 21,750
     -
   * - r02
     - ffaea31
     - pve_lane
     - placement repair
     - 0 (+7.5 worst)
     - 0
     - not run
     - 0
     - not run
     - 35,036
     - 6,233
   * - r03
     - ffaea31
     - pve_top
     - placement repair
     - 0 (+40.6 worst)
     - 0
     - not run
     - 0
     - not run
     - 36,166
     -
   * - b01
     - 894c9ec
     - pve_top
     - bench on RTL
     - 9 of 12 runs pass
     -
     -
     -
     -
     -
     -
   * - r04
     - bb3bcf6
     - pve_lane
     - GDS
     - +16.3
     - 0
     - +8.0
     - 0
     - 0
     - 48,254
     - -
   * - r05
     - bb3bcf6
     - pve_top
     - GDS
     - +7.5
     - 0
     - +9.4
     - 0
     - 0
     - 45,103
     - -
   * - s01
     - bb3bcf6
     - pve_lane
     - sign-off, FAIL (22 passed)
     - +16.5
     - 0
     - +8.2
     - -
     - 0
     - 48,002
     - 8,118
   * - s02
     - bb3bcf6
     - pve_top
     - sign-off, FAIL (21 passed)
     - +14.4
     - 0
     - +9.0
     - -
     - 0
     - 43,909
     - -
   * - s03
     - 57b6f20
     - pve_lane
     - sign-off, OPEN (23 passed)
     - +16.5
     - 0
     - +8.2
     - -
     - 0
     - 48,002
     - 8,118
   * - s04
     - 57b6f20
     - pve_top
     - sign-off, OPEN (24 passed; IR not valid)
     - +14.4
     - 0
     - +9.0
     - -
     - 0
     - 43,909
     - -
   * - f01
     - bb3bcf6
     - pve_top, flat
     - flat timing on the layouts of s02 and s03
     - +11.3
     - 0
     - +8.0
     - -
     - -
     - -
     - -
   * - i01
     - 4cf28be
     - pve_top
     - sign-off --only power, ir, grid, routing, drc, slack on the new grid's route
     - +1.4
     - 0
     - +9.6
     - 0
     - 0
     - -
     - -
   * - r06
     - cb674f0
     - pve_lane
     - layout to GDS, direct commits, frozen outline
     - +9.7
     - 0
     - +5.2
     - 0
     - 0
     - 51,181
     - 8,589
   * - r06
     - cb674f0
     - pve_top
     - layout to GDS, direct commits, frozen outline
     - +8.4
     - 0
     - +9.3
     - 0
     - 0
     - 60,033
     - 7,176
   * - s05
     - cb674f0
     - pve_lane
     - sign-off, FAIL (26 passed; mutants 25 of 30)
     - +12.5
     - 0
     - +5.6
     - -
     - 0
     - 51,181
     - 8,589
   * - s06
     - cb674f0
     - pve_top
     - sign-off, FAIL (28 passed; record on a stale open row, levels open)
     - +16.0
     - 0
     - +8.4
     - -
     - 0
     - 60,033
     - 7,176
   * - s07
     - cb674f0
     - pve_lane
     - sign-off, PASS (27 passed)
     - +12.5
     - 0
     - +5.6
     - -
     - 0
     - 51,181
     - 8,589
   * - s08
     - cb674f0
     - pve_top
     - sign-off, PASS (29 passed)
     - +16.0
     - 0
     - +8.4
     - -
     - 0
     - 60,033
     - 7,176
   * - s09
     - db28bca
     - both
     - make signoff from a clean checkout: lane PASS (28), top PASS (30), own checks PASS
     - +16.0
     - 0
     - +8.4
     - -
     - 0
     - 60,033
     - 7,176
   * - h01
     - 328ede8
     - both
     - hand-off views on copies of the s07 and s08 layouts, checks PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r07 (run E)
     - 593790a
     - pve_top
     - ECO stage; channels under soft blockages, SLVT recovery
     - +18.3
     - 0
     - +8.6
     - 42 edges in the first pass's main round, 0 after rip-up
     - 0
     - 59,412
     - -
   * - c01
     - bded6ed
     - both
     - CI from a fresh clone, PASS in 10 min 41 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - s10
     - bded6ed
     - pve_lane
     - release sign-off, PASS (29 passed)
     - +12.5
     - 0
     - +5.6
     - -
     - 0
     - 51,181
     - 8,589
   * - s11
     - 61b8d40
     - pve_top
     - release sign-off, FAIL (29 passed; record had no row)
     - +24.2
     - 0
     - +4.8
     - -
     - 0
     - 59,412
     - 7,349
   * - s12
     - 61b8d40
     - pve_top
     - sign-off with --record, PASS (29 passed)
     - +24.2
     - 0
     - +4.8
     - -
     - 0
     - 59,412
     - 7,349
   * - s13
     - 4787733
     - pve_top
     - release sign-off, PASS (30 passed)
     - +24.2
     - 0
     - +4.8
     - -
     - 0
     - 59,412
     - 7,349
   * - s14
     - 4787733
     - both
     - make signoff from a clean checkout: lane PASS (29), top PASS (30), own checks PASS
     - +24.2
     - 0
     - +4.8
     - -
     - 0
     - 59,412
     - 7,349
   * - r08
     - 7704d6f
     - pve_lane
     - layout to ECO on the 1.0 trees: chains stitched again after the tree, minimum input delays from the top (run C)
     - +9.1
     - 0
     - +4.3
     - -
     - 0
     - 47,530
     - -
   * - t1
     - f794970
     - pve_top
     - global route of 1.0 with the noise cures off
     - -1.6
     - 0
     - +10.0
     - 0
     - -
     - 51,532
     - -
   * - b2
     - 0a01029
     - pve_top
     - global route, long nets on M4/M5 in the wire model
     - -38.1
     - 0.1
     - +10.0
     - 0
     - -
     - 41,846
     - -
   * - l2
     - 0a01029
     - pve_lane
     - finish, noise cures off and an LVT tree
     - +19.2
     - 0
     - +0.2
     - 0
     - 0
     - 48,912
     - 8,387
   * - b3
     - 0a01029
     - pve_top
     - finish on l2's views, LVT tree
     - +60.5
     - 0
     - +5.5
     - 0
     - 0
     - 40,353
     - 5,558
   * - r10/b4
     - 2ab7382
     - pve_top
     - ECO stage: port registers clocked earlier, long nets on M4-M7, 20 ps margin
     - +17.4
     - 0
     - +8.4
     - 0
     - 0
     - 42,511
     - -
   * - p02
     - 2586601
     - both
     - synthesis and bench of the clock gates; lane mutants 12 of 20 (bar 14), not taken for the lane
     - -
     - -
     - -
     - -
     - -
     - 32,245 / 26,417 synthesized
     - -
   * - m1
     - 095a513
     - pve_lane
     - ECO stage of the 1.1 candidate
     - +14.9
     - 0
     - +9.6
     - 0
     - 0
     - 46,715
     - 8,223
   * - m1
     - 095a513
     - pve_top
     - ECO stage of the 1.1 candidate
     - +14.7
     - 0
     - +8.7
     - 0
     - 0
     - 40,042
     - 5,451
   * - s15
     - 095a513
     - pve_lane
     - whole sign-off with --record: PASS (28 passed)
     - +17.0
     - 0
     - +7.0
     - -
     - 0
     - 46,715
     - 8,223
   * - s16
     - 60bee7e
     - pve_lane
     - release sign-off: PASS (29 passed)
     - +17.0
     - 0
     - +7.0
     - -
     - 0
     - 46,715
     - 8,223
   * - s17
     - 095a513
     - pve_top
     - whole sign-off with --record: FAIL (electrical: test_mode slew 397 ps; clocks: 61.9 ps at one register); its slack check passed, figures not kept
     - -
     - -
     - -
     - -
     - 0
     - 40,042
     - -
   * - s18
     - f7a7126
     - pve_top
     - whole sign-off with --record: PASS (29 passed), 198.5 mW
     - +12.6
     - 0
     - +9.8
     - -
     - 0
     - 38,692
     - 5,310
   * - s19
     - dbaa7a2
     - pve_top
     - release sign-off: PASS (30 passed, levels and record included)
     - +12.6
     - 0
     - +9.8
     - -
     - 0
     - 38,692
     - 5,310
   * - s20
     - dbaa7a2
     - both
     - make signoff from a clean checkout: lane PASS (29), top PASS (30), own checks PASS, databases identical
     - +12.6
     - 0
     - +9.8
     - -
     - 0
     - 38,692
     - 5,310
   * - m01
     - e5595d9
     - both
     - protocol model of the marks and the top's event queue: the 1.1 rule deadlocks (201,217 states), 1.2 passes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - e01
     - 859e3fb
     - pve_lane
     - functional ECO on the 1.1 database, whole cones: 3,489 cells added, 1,142 removed by the patch
     - +10.3
     - 0
     - +8.2
     - 0
     - 0
     - 49,876
     - 8,554
   * - e01
     - 859e3fb
     - pve_top
     - functional ECO, cut points: equivalence failed on one register (s22a), dropped
     - +14.8
     - 0
     - +10.1
     - 0
     - 0
     - 39,111
     - -
   * - e01
     - 6077f6e
     - pve_top
     - functional ECO on the 1.1 database, whole cones: 115 cells added, 4 removed by the patch
     - +14.8
     - 0
     - +10.1
     - 0
     - 0
     - 39,195
     - -
   * - s21
     - 6077f6e
     - pve_lane
     - whole sign-off of the ECO with --record: PASS (30 passed), 42.84 mW, frozen figures recorded
     - +15.8
     - 0
     - +7.0
     - -
     - 0
     - 49,883
     - 8,554
   * - s22
     - 6077f6e
     - pve_top
     - whole sign-off of the ECO with --record: all 30 checks passed, levels passed in its own run on s21, 200.6 mW
     - +12.6
     - 0
     - +9.8
     - -
     - 0
     - 39,195
     - 5,362
   * - s23
     - 3606a8e
     - both
     - make signoff --release from a clean checkout: lane PASS (31), top PASS (32), own checks PASS, databases identical
     - +12.6
     - 0
     - +9.8
     - -
     - 0
     - 39,195
     - 5,362
   * - r11
     - 309ebb9
     - pve_top
     - clock tree balancing of SRAM gates, clock gates and leaves, and early port leaves of their own (c3, ungated lanes): skew 68.6 -> 30.8 ps at sign-off
     - +22.6
     - 0
     - +6.7
     - 0
     - 0
     - 37,687
     - -
   * - g01
     - fbb73dd
     - pve_lane
     - clock gates in the lanes: trial layout g1 in the 1.2 outline, 18.53 mW at sign-off (1.2: 42.84); control mutants 13 of 20 three times
     - +15.6
     - 0
     - +7.9
     - 0
     - 0
     - 37,293
     - -
   * - r12
     - 309ebb9
     - both
     - 1.3 layouts a, with 1.2's lane budgets: lane +12.3 / +8.2, top +12.6 / +8.2 ps at the ECO stage; flat +12.6 / +7.3 ps
     - +12.6
     - 0
     - +7.3
     - 0
     - 0
     - 37,933 / 38,536
     - -
   * - r12
     - 5e68d04
     - both
     - 1.3 layouts c, with the lane budgets derived again: lane +17.2 / +8.4, top +13.0 / +8.8 ps at the ECO stage; flat +13.0 / +7.6 ps
     - +13.0
     - 0
     - +7.6
     - 0
     - 0
     - 37,895 / 37,678
     - -
   * - s24
     - 5e68d04
     - pve_lane
     - whole sign-off with --record: 29 passed, mutants failed (control 13 of 20, then listed as a tool row); 18.61 mW
     - +18.6
     - 0
     - +6.1
     - 0
     - 0
     - 37,895
     - 7,525
   * - r12
     - a7ad19d
     - pve_top
     - 1.3 top d, rebuilt from its tree stage with the port leaf buffers renamed: same timing and cells as c
     - +13.0
     - 0
     - +8.8
     - 0
     - 0
     - 37,678
     - -
   * - s25
     - a7ad19d
     - pve_top
     - whole sign-off with --record: 30 passed, levels failed on the lane's FAIL; 103.9 mW for the block, skew 32.5 ps
     - +17.4
     - 0
     - +7.7
     - 0
     - 0
     - 37,678
     - 5,358
   * - s26
     - 70e45fc
     - both
     - make signoff --release from a clean checkout: lane FAIL on its open mutant row, top FAIL on levels, every other check and every own check PASS, databases identical
     - +17.4
     - 0
     - +6.1
     - 0
     - 0
     - 37,895 / 37,678
     - -
   * - m1
     - 5439bd3
     - both
     - mutant draws on the RTL with test_mode held low in the analysis: lane 30 of 30, 14 of 20; top 28 of 30, 17 of 20 (record g01)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - s27
     - 3a21b4b
     - pve_lane
     - whole sign-off with --record: SIGNOFF PASS, 30 passed; control mutants 14 of 20; 18.61 mW; bench runs 51.2 s together
     - +18.6
     - 0
     - +6.1
     - 0
     - 0
     - 37,895
     - 7,525
   * - s28
     - 0b68cf0
     - pve_top
     - whole sign-off with --record: SIGNOFF PASS, 31 passed; 103.9 mW for the block, skew 32.5 ps; bench runs 54.8 s together
     - +17.4
     - 0
     - +7.7
     - 0
     - 0
     - 37,678
     - 5,358
   * - b1 to b3
     - 0b68cf0
     - both
     - simulation time of the gated RTL: 23.84 G instructions in the workload run against 13.19 G ungated; one gate a FIFO 19.23 G, 46.0 / 46.6 s in the bench check (record b01)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - s29
     - 8329c18
     - both
     - make signoff --release from a clean checkout: SIGNOFF PASS at both levels, every own check PASS, databases identical to s27 and s28, no tracked file changed
     - +17.4
     - 0
     - +6.1
     - 0
     - 0
     - 37,895 / 37,678
     - -
   * - b4, b5
     - 0b68cf0 + trial
     - both
     - trial RTL with one gate a FIFO laid out: lane +14.0 / +9.2 ps at the ECO stage, 40,899 cells spares apart, 18.15 mW; top +13.9 / +8.4 ps; bench check alone 42 s against 51 s (record b01)
     - +13.9
     - 0
     - +8.4
     - 0
     - -
     - 40,899
     - -
   * - m2
     - 2cfc9e5
     - pve_lane
     - protocol model with the 1.4 rule: lane_verdict 2,076,852 states (156 s), wide 2,794,468 (211 s), no deadlock, every cover hit; variant with the 1.3 order breaks the new property after 283 and 94 states (model check notes)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - m1 to m4 (e02)
     - 2851596 to 2cfc9e5
     - pve_lane
     - metal-only ECO attempts m1 to m4 on the 1.3 spares, routed on M2 to M4 with M5, M6 and their vias unchanged: 62, 44, 37, 52 spares; setup missed (record e02)
     - -224.3 / -416.1 / -393.2 / -565.9
     - -
     - +8.4
     - 0
     - 0
     - 37,895
     - -
   * - f1 to f3 (e02)
     - 2cfc9e5 to 7576225
     - pve_lane
     - functional ECO with new cells: the patch alone (equivalence undecided on the header digest), with the header digest's cone copied (undecided on a data digest bit), with both digests' cones copied: 1,754 new cells, equivalence and frozen pass (record e02)
     - +18.1
     - 0
     - +8.4
     - 0
     - 0
     - 39,653
     - -
   * - s30
     - 7576225
     - pve_lane
     - ECO's whole sign-off with --record: FAIL on power, drop and parasitics (new flops named with bare brackets) and faults (made on an earlier RTL patch) (record s30_s33)
     - +20.4
     - 0
     - +4.3
     - 0
     - 0
     - 39,653
     - -
   * - s31
     - d7c7aea
     - pve_lane
     - ECO's whole sign-off with --record: SIGNOFF PASS, 30 passed; 19.77 mW; frozen 1,758 added, none moved; mutants 30/30, 16/20; bench runs 37.3 s together
     - +18.6
     - 0
     - +6.1
     - 0
     - 0
     - 39,653
     - 7,795
   * - s32
     - 9aa5d90
     - pve_top
     - ECO's whole sign-off with --record: 29 passed; levels failed (the lane's GDS rebuilt after s31), faults ran out of disk; frozen: nothing changed; 29.49 mW own, skew 32.5 ps
     - +17.4
     - 0
     - +7.7
     - 0
     - 0
     - 37,678
     - 5,358
   * - s33
     - b332d9d
     - both
     - make signoff --release from an empty build folder: lane SIGNOFF PASS, 30 passed; top 30 passed, record failed (power 109.74 mW against 29.49 recorded in s32 without the lanes); every own check PASS; no tracked file changed
     - +17.4
     - 0
     - +6.1
     - 0
     - 0
     - 40,175 / 37,678
     - -
   * - s34
     - b332d9d
     - pve_top
     - ECO's whole sign-off with --record on the build of s33, whose lane has its own run: SIGNOFF PASS, 30 passed; block 109.74 mW recorded; frozen: nothing changed; mutants 28/30, 17/20; skew 32.5 ps (record s34_s35)
     - +17.4
     - 0
     - +7.7
     - 0
     - 0
     - 37,678
     - 5,358
   * - s35
     - e7bb0dd
     - both
     - make signoff --release from a clean checkout and an empty build folder: SIGNOFF PASS at both levels (lane 30, top 31 passed), every own check PASS, databases identical to s33's, no tracked file changed; bench runs 48.9 and 62.2 s (record s34_s35)
     - +17.4
     - 0
     - +6.1
     - 0
     - 0
     - 40,175 / 37,678
     - -
   * - d01
     - 4918051
     - pve_top
     - directed simulation at the ports of the 1.4 RTL: posts 5 to 36 cycles with no lane traffic (36 for a retired middle slot appended to a non-empty chain), C2HData with digests at PDO 28 15 / 15 cycles from DATAL 17 and 18 / 16 below it (record d01)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - e03
     - f1a19a4
     - pve_lane
     - the ECO's netlist comparison by hand on 1 to 8 CPUs: the job that lists every difference stopped short with one or two threads (26,998 points undecided on one CPU), so its check failed; one sweep of the points named the same 50 points, none open, on 1, 2, 4 and 8 CPUs, and the lane built on four CPUs gave the databases of s36 (record e03)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - s36
     - da7e3db
     - both
     - make signoff --release from a clean checkout and an empty build folder, now with release 1.3's lane and top before the ECO's: SIGNOFF PASS for all four (lane 31, top 32, lane ECO 31, top ECO 32 passed), every own check PASS, the comparison's check failing on its bad input, no tracked file changed; bench runs 69.8, 50.5, 47.0 and 52.6 s (record s36)
     - +17.4
     - 0
     - +6.1
     - 0
     - 0
     - 40,175 / 37,678
     - -
