r11: the top's clock skew at SS
===============================

Release 1.3 asks for at most 40 ps of clock skew at the top at SS, as the
sign-off's clocks check counts it: the spread of the midway clock arrival
over the top's own registers, macros and the lanes' registers left out, for
each clock. Release 1.0 read 38.2 ps, releases 1.1 and 1.2 read 44.6 to
44.8 ps. All runs below were made on the sources of release 1.2 folded into
main (commit ``a0a9174``), with the lane laid out from the same commit, pinned
to three CPUs with three threads.

Cause
-----

In the release 1.2 sign-off (``timing/func/SS/sta.tsv``) the 44.6 ps of
``core_clk`` run from ``u_evq.stored[2]`` at 28.6 ps before the mean to
``u_xbar.g_port[3].u_commit.skid_data[90]`` at 16.1 ps after it. The 20
earliest registers are all port registers behind ``cmd_*`` and ``evt_*`` that
the clock tree stage had hung on the net above their leaf, which clocks them
a whole buffer early (24 to 29 ps at SS). Without them the spread is
25.6 ps. The latest registers sit behind the lane 3 commit port's clock gate,
which drives a subtree of two buffers of its own. ``fab_clk`` spread over
38.4 ps: the AHB registers that were moved up sat 9 to 12 ps before the mean,
and those that a move would have given too much slew stayed 25 ps after it.

Laid out again from main with the flow unchanged but for the scan fix below
(run c1), the top reads
68.6 ps at 12_eco with the layout's own extraction. The port registers now
sit 36 ps before the mean, and the lane 3 commit gate's registers 33 ps
after it::

   -35.69 u_cmdin.cmd_ready$_DFF_P_/CLK
   -35.55 u_cmdin.post_queue[10]$_DFFE_PP_/CLK
    32.91 u_xbar.g_port[3].u_commit.out_data[38]$_DFF_P_/CLK
    32.92 u_xbar.g_port[3].u_commit.out_data[39]$_DFF_P_/CLK

The tree builder balances a gate's branch against the rest of the tree
coarsely. At the tree stage the gates of the event queue entries, seven on
one leaf, clocked their registers 17 to 22 ps late, and the lane 3 lookup
gates 22 ps late. Four SRAM gates (banks 6, 7, 14 and 15) were fed from a
net up to 150 um away and clocked their macros 21 to 32 ps after the
registers' mean at SS, against the intent of feeding them one buffer ahead.

Fix
---

The clock tree stage (``flow/cts.tcl``) now balances branches of the tree
after the SRAM gates are connected. A branch is an SRAM gate whose macro is
clocked after the registers' mean, or a clock gate or leaf buffer whose
registers lie more than 12 ps from the mean at SS. Each is tried on every
tree net of its clock that drives from within 40 um (an SRAM gate also on
any net nearer than its own feed), then in each size, and keeps the net and
size that bring its pins nearest the mean within the 60 ps clock slew (an
SRAM gate may keep the slew that it has). SRAM gates go first, and the nets
that feed them afterwards take no new load. In the first version of the fix
(run c2) the SRAM gates were left as they were. With the gates around them
moved, banks 6, 7, 14 and 15 were clocked 10 to 14 ps later at global route
than in c1: a gate far from its feed follows any change of that net's wires.
Their inputs took about 600 more hold buffers, on the paths of the
read-modify-write as well, and the top's worst setup fell to +9.5 ps at
sign-off, on bank 15's read data into its own write data::

   pass setup/func/SS 0.009503 ns (at least 0), u_cctx.g_bank[15].u_bank.u_sram.u_macro/rd_out[7] to u_cctx.g_bank[15].u_bank.u_sram.u_macro/wd_in[39]

Port registers (``flow/port_registers.tcl``) get a leaf buffer of their own
per old leaf instead of the net above it. The new leaf stands beside the old
one, on the same net, and takes the weakest size that clocks them at least
5 ps before the mean at FF, or the strongest where none does. Hold repair
pads the rest, within the port paths' setup room (80 ps and more at
release 1.2). A leaf of their own placed at the registers instead, for a
single register, clocked its net's other registers 9 ps later. Port
registers whose leaf hangs on a net that feeds an SRAM gate stay where they
are.

The scan chain stitching along the tree (``flow/scan_restitch.tcl``) stopped
on c1 at ``scan_out[16]``, because repair had put a ``CKINVDCx20`` on the
way to the port. Chain ends now pass clock inverters as well.

The settings are in the clock tree section of ``flow/pve_top.settings.tcl``
(``clock_branch_window``, ``clock_branch_reach``, ``clock_gate_sizes``,
``early_leaf_buffers``). The stage writes ``reports/clock_branches.rpt``
with each branch before and after, and ``reports/port_registers.rpt`` with
each port leaf and the registers' spread per clock and corner. The lane sets
neither, and its stage runs as before.

Results
-------

Skew and port skew are the sign-off's where a sign-off run is named, else
the same measure on the layout's own extraction at 12_eco. Setup is at SS and
hold at FF, at sign-off where named, else the layout's own timing at 12_eco.

=========================== ========= ========= ========= ========= ======== ======== ========
run                         core_clk  fab_clk   port      setup     hold     placed   hold
                            skew (ps) skew (ps) skew (ps) (ps)      (ps)     cells    buffers
=========================== ========= ========= ========= ========= ======== ======== ========
release 1.2, sign-off       44.6      38.4      28.6      +12.6     +9.8     n/a      n/a
c1, flow of ``a0a9174``     68.6      36.0      n/a       +34.1     +8.8     37,742   1,102
c2, first version, sign-off 29.7      11.4      14.9      +9.5      +8.0     38,188   1,718
c3, this change             27.6      9.9       n/a       +23.1     +9.3     37,687   871
c3, sign-off                30.8      10.1      17.0      +22.6     +6.7     37,687   871
=========================== ========= ========= ========= ========= ======== ======== ========

Placed cells are the layout report's standard cells at 12_eco, fillers,
taps and decaps apart. Hold buffers count the cells named ``hold*`` in the
12_eco DEF.

Sign-off ran as ``signoff run signoff/pve_top.toml --only clocks,slack -j 3``
(c2 in ``build/sig/top_clk``, c3 in ``build/sig/top_clk2``), and passed both
checks on c3. Its skew at SS now runs from a port register on a leaf of its
own to a bank's requester register, and its closest ends are bank 0's
read-modify-write and a scan input behind a port register::

   core_clk 4944 registers at SS: mean 430.5 ps, earliest -17.0 u_evq.read_pointer[1], latest +13.8 u_cctx.g_bank[4].u_bank.requester[2]
   pass setup/func/SS 0.022608 ns (at least 0), u_cctx.g_bank[0].u_bank.u_sram.u_macro/rd_out[18] to u_cctx.g_bank[0].u_bank.u_sram.u_macro/wd_in[30]
   pass hold/func/FF 0.006651 ns (at least 0), u_cmdin.post_cid[14]$_DFFE_PP_/QN to u_bridge.answer_data[6]$_DFFE_PP_/SI

The hold end is 2.6 ps below the layout's own 9.3 ps, within the release
bar of 4 ps but under the 8 ps that the ECO stage aims at. The port
registers' leaves are made after the chains are stitched along the tree, so
a chain can pass from a port register to a register on another leaf.

Not checked
-----------

The lane's views came from one lane layout of ``a0a9174``, without the lane
clock gates of release 1.3, and the top was laid out on the current
floorplan, which another change of release 1.3 narrows. The branches and
port leaves are found by query at each run, so they follow a new floorplan,
but their figures will move with it. Not run on these layouts: the rest of
the sign-off (electrical, with the SRAM clock pins' slew among it, power,
IR, DRC, LVS, the bench on the netlist), flat timing across the levels, the
scan shift check and the placed-cell and buffer counts of
``make cell-classes``. The lane's clock tree stage, run again with these
scripts, wrote a DEF identical to the one before. The top's tree stage, run
again in a clean folder after the last change to what the scripts do, wrote
a DEF identical to that of c3.
