s30 to s33: sign-off of release 1.4
====================================

The ECO of release 1.4 (run record e02) was signed off with the ECO's
configurations, ``signoff/pve_lane_eco.toml`` and
``signoff/pve_top_eco.toml``: the lane first, then the top, which reads the
lane's views and GDS and its own run's verdict.

s30, the lane with ``--record`` (commit ``7576225``), passed 25 checks and
failed four. Power and the static drop stopped because the parasitics did
not fit the layout::

    ERROR power        0 of 1 items passed, 700 s
            error run: the parasitics do not fit the layout (net u_cmd.headers_kept\[1\]$_SDFF_PP0_ not found)

The patch had named its new flops with bare brackets, which the DEF reads as
a bus index, while the flow's own registers keep theirs escaped; the patch
now escapes them. Both faults on the patched copy failed to apply, since
they had been made on an earlier form of the RTL patch; they were made
again on the final one. The goals check then lacked the power figure.

s31, the lane with ``--record`` (commit ``d7c7aea``), gave SIGNOFF PASS with
30 checks passed:

================================ ==================================
figure                           s31
================================ ==================================
setup at SS, hold at FF          +18.6 ps, +6.1 ps
power at TT (workload)           19.77 mW (1.3: 18.61)
coverage, lines and branches     99.63%, 99.15%
mutants                          30 of 30, 16 of 20 in control
frozen                           1,758 cells added, none removed,
                                 resized or moved, 2,727 nets rerouted
faults                           ``eco_lane_stall`` by ``sweep+burst``,
                                 ``eco_event_before_header`` by ``ddgst``
static drop, clock skew          0.49%, 23.3 ps
bench's twelve runs              37.3 s together
================================ ==================================

The worst setup and hold paths are those of release 1.3, so both slacks
read as in s27.

s32, the top with ``--record`` (commit ``9aa5d90``), first stopped in its
frozen check: sign-off's own layout tool cannot read the database's schema
(``incompatible database schema revision 0.139 > 0.129``), so the table now
starts from the 1.3 DEF, and the top's last DEF, which is otherwise that
DEF byte for byte, names its stage in a comment line, since the command
refuses a final layout that is its start file. The run after that passed 29
checks and failed two:

- ``levels``: ``pve_lane: no run of its own has judged this GDS``. The lane
  had been built again after s31 (its patch now lists its new flops in name
  order, and its last DEF carries the comment line), so s31 had judged an
  earlier GDS of the same logic.
- ``faults``: the copy of the project for ``eco_lane_stall`` ran out of disk
  (``No space left on device``). Old build folders were removed.

Its figures: setup +17.4 ps, hold +7.7 ps, the top's own power 29.49 mW
(108.6 mW for the block with four lanes of s31), clock skew 32.5 ps, port
skew 16.1 ps, static drop 0.49%, coverage 99.29% and 98.97%, mutants 28 of
30 and 17 of 20, and the frozen check found nothing changed: no cell added,
removed, resized or moved and no net rerouted, on any layer.

s33 is ``make signoff SIGNOFF_FLAGS=--release`` in a checkout of commit
``b332d9d`` whose build folder was empty at commit ``9aa5d90`` (the two
differ only in ``runs/signoff.csv``). That build made the 1.3 databases and
the ECO's bit for bit as the working build: ``12_eco`` and ``15_final`` of
both levels compared equal; the GDS files differ in their date stamps.

s33 gave SIGNOFF PASS for the lane under the release bars (30 checks), with
setup +19.9 ps, hold +6.1 ps, 20.06 mW, coverage 99.63% and 99.15%, mutants
30 of 30 and 16 of 20, and a frozen check of 2,280 cells added and 3,398
nets rerouted, none moved. Its record check passed against s31's figures
(power 20.06 against 19.77 mW, within 2%). The top passed 30 checks, its
levels and all three faults included, and failed its record check::

    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 109.74, recorded as 29.492 (within 0.59)

s32 had recorded the top's own power, because its levels check failed and
the lanes were not counted; s33 counted them (29.5 mW of the top and 4 x
20.06 mW of the lanes, against the goal of 120 mW). Every own check passed on
the ECO's databases (scan shift of every chain, four-state reset, targets,
release targets, withdrawn macro, flat timing at +13.0 ps and +7.6 ps), and
no tracked file changed. Release 1.4 therefore stands signed off at the lane
only. The top needs a ``--record`` run on a build whose lane has its own run,
and then a release run.
