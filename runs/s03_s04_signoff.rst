s03 and s04: second whole sign-off of both levels
=================================================

Both levels again, at commit 57b6f20 (the listed unread inputs and the top's
crossings added to the configurations), with ``--record``. The two runs were started side by side,
which turned out to be a mistake for the top (below).

s03, ``pve_lane``: SIGNOFF OPEN, 23 checks passed. structure now passes with
the chain links of the lookup answer and ``rx_bytes`` listed as unread.
Everything that fails (the same-bank headers case in bench and gatesim,
coverage and mutants, which it stops) is on the open list. Figures as in
s01: setup +16.5 ps at SS, hold +8.2 ps at FF, IR 0.68%, 41.1 mW. They are
recorded in ``runs/signoff.csv``.

s04, ``pve_top``: SIGNOFF OPEN, 24 checks passed, crossings and structure
among them. Its ir check passed, but that figure is not valid: the lane's run
was emptying and rewriting its report while the top's ran, so the top found
no power figure for the lanes::

   note: the power of fakeram7_128x64, fakeram7_2048x39, pve_lane is only
   what Liberty and power.macro_mw state, if anything
   power_mw=81.548   (246.0 in s02, with the lanes' power)

The IR miss of s02 (3.35% against 2.0%) therefore still stands, and the top's
figures were taken out of ``runs/signoff.csv`` again. One whole run at a time
is the rule from here on.
