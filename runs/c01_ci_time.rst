c01: CI in about eleven minutes
===============================

A fresh clone's ``.ci/run`` took about 33 minutes, against the 20 that the
specification aims at. Two things made it long. The bench, coverage and
mutant checks of the two levels ran one after the other, each with 8 jobs,
and the top's early check asked for the lane's timing views, which exist
only once the lane is routed, so CI built the whole lane to its views
before it could judge the top's constraints. The top's equivalence check
placed the top on those views too.

``make ci`` now runs three parts at once, each pinned to CPUs of its own:
the lane's function checks (6 jobs on CPUs 0 to 5), the top's (6 jobs on 6
to 11) and the flow's checks (3 threads on 12 to 14). The flow part runs the
bench with its direct-write checker, the lane through global placement with
its gates, the floorplan and scan targets, the lane's equivalence and the
withdrawn-macro check and its test, then writes abstract and timing views of
the lane's global placement (``make placed-views-pve_lane``), places the top
on them in a folder of its own (``build/ci/pve_top``), proves that netlist
equal to the RTL and runs the early check of both levels. The top's early
check reads its own placement with ``-D lane_views`` pointing at the lane's
placed views, so it now also judges the top's taps, which the synthesized
netlist could not give. No check left CI.

Run on commit ``bded6ed``, in a fresh clone with an empty HOME, on this
machine's 15 cores with nothing else running::

   bench, coverage and mutants, pve_lane   PASS, mutants 339 s
   bench, coverage and mutants, pve_top    PASS, mutants 637 s
   equivalence of pve_lane                 EQUIVALENT, 15 s
   equivalence of pve_top                  EQUIVALENT, 6 s
   early check, pve_lane and pve_top       PASS (SIGNOFF PARTIAL, as an early run reads)
   real    10m41.239s

============================= ============= ==========
run                           before        after
============================= ============= ==========
fresh clone, ``.ci/run``      about 33 min  10 min 41 s
============================= ============= ==========

The landing's own CI reports its time separately; it was 1,343 s before
this change. The top's views in CI come from the lane's placement, with
ideal clocks and estimated wires, so the early check of the top's port
paths into the lanes is less exact than on routed views; the whole sign-off
still times them on the routed lane.
