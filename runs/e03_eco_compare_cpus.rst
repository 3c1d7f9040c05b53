e03: the ECO's netlist comparison on few CPUs
=============================================

The ECO's netlist comparison (``make eco-compare-pve_lane``: release 1.3's
lane netlist against release 1.4's, registers paired by name, 27,047 compare
points, 50 of them different) was run by hand in copies of its folder, with
``taskset`` and the job's thread count changed, and each report was read:
first the job of commit ``f1a19a4``, which asks for every difference, then
the job that ``make`` writes now, one sweep of the compare points. "Threads
used" is the figure that the checker reports: the smaller of the job's
threads and the CPUs it may use. Make's default ``CPUS`` at ``f1a19a4`` was
7-14, so on a machine of 8 CPUs the job's 8 threads ran on CPU 7 alone.

The job of ``f1a19a4`` asks for every difference:

============================ =========== ========= ============ ===============
CPUs, job threads            threads     listed    cut short    points left
                             used                               undecided
============================ =========== ========= ============ ===============
1, 8 (as on 8 CPUs)          1           49        yes          26,998
1, 1                         1           49        yes          26,998
3, 1                         1           50        yes          3,190
8, 1                         1           50        yes          3,192
2, 2 (two runs)              2           50, 50    yes, yes     160, 42
2, 8 (two runs)              2           50, 50    no, yes      0, 42
3, 3 (two runs)              3           50, 50    no, no       0, 0
8, 4                         4           50        no           0
7, 16                        7           50        no           0
8, 8 (as make signoff here)  8           50        no           0
============================ =========== ========= ============ ===============

How far the checker's listing of differences gets depends on the threads it
has, and on two it changes from run to run; with a list cut short, the
list's check fails as incomplete. The sweep decides each point and names
every one left as differing or open (``tools/README.rst``):

===================================== ========= ========= ====== ==============
CPUs, job threads                     threads   differ    open   wall (s)
                                      used
===================================== ========= ========= ====== ==============
1, 1                                  1         50        0      21.9
2, 2                                  2         50        0      11.5
1, 8, three jobs on the same CPU      1         50        0      70.1 to 70.5
8, 8                                  8         50        0      9.0
1 (``make eco-compare-pve_lane        1         50        0      15.1
CPUS=7 THREADS=8``)
===================================== ========= ========= ====== ==============

Each sweep named the same 50 points as the full listing on 8 CPUs, and the
``make`` run on one CPU wrote the same list of changes, byte for byte, as the
former job on 8 (45 registers with a new next state, 5 added). The same job
with a step budget of 1 or 1,000 leaves 4,300 points open and none
found different; ``make test-eco-compare-pve_lane`` runs it with 1,000 and
the list's check fails on it as incomplete.

With ``CPUS`` taken from the CPUs that make may use, ``taskset -c 0-3
make eco-pve_lane-final`` in a clean checkout of ``1b9bca9`` with an empty
build folder stood in for a machine of four CPUs: the lane's 1.3 layout, the
comparison (four threads used, 45 changed and 5 added, as above) and the
ECO to its views, GDS and hand-off, in 446 s, exit 0. Its 1.3 and ECO DEF
files, both synthesized netlists, the ECO's database and the list of changes
are byte for byte those of the release run s36 on 8 CPUs, and its GDS differs
only in the dates of its library and structure headers.

Not run: the whole of ``make signoff`` on fewer CPUs (the top's layout and
the four sign-offs); the top's comparison, whose synthesized netlist the ECO
does not change.
