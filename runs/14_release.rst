=====================================================
Run 14: release run of 1.0 and the recovered grade
=====================================================

1 Purpose
=========

Build every level of both 1.0 revisions and of the recovered 1.1 GHz grade
(specification section 18.8, run 13) from a clean clone, run the sign-off
command with the release bars on all six configurations, one whole sign-off
at a time, and run ECO 1's disturbance steps and the project's own checks on
the final netlists of each revision and of the grade, as ``make signoff``
orders them. Release 1.2 is declared on this run.

2 How it ran
============

A fresh clone of commit 3b6cd17, with an empty build folder, in a folder whose
parent holds the locked files, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` once, with an empty environment apart from ``PATH`` and an
empty ``HOME``. Nothing was committed into the clone during the run and
nothing was run again. The lock check was judged in each configuration (it
passed in each, and is in none of the verdict lines' lists of checks not
applicable), and the target ended with exit status 0 after 7,290 s of steps
(21:35 to 23:37 UTC), against 14,353 s in run 12 on a more loaded machine.

The grade's final DEFs and GDS of both levels have the same SHA-256 sums as
those of run 13's build (the base lane's GDS as well; the other 1.0 levels
were not compared, as run 13's build no longer held them), so the hold-buffer
counts of run 13 (``make hold-causes``: lane 340, cluster 1,330, chip 2,690)
hold for this build; ``make hold-causes`` was not run again on it.

3 Times
=======

The wall time of each step, at eight threads for the flow and eight jobs for
the sign-off command, as the target logged it, is given in the following
table.

=====================================  ============
Step                                   Time (s)
=====================================  ============
flow, lane                             47
flow, cluster                          93
floorplan checks                       7
ECO 1, lane and cluster                56
ECO 2, lane and cluster                51
flow, grade at both levels             179
equivalence of the grade               11
hand-off views                         36
sign-off, base lane                    653
sign-off, base cluster                 1,503
sign-off, eco lane                     488
sign-off, eco cluster                  1,408
ECO 1 disturbance, lane                37
ECO 1 disturbance, cluster             45
room check                             16
own checks of the base                 271
own checks of the eco revision         269
sign-off, grade lane                   506
sign-off, grade cluster                1,308
own checks of the grade                306
=====================================  ============

4 Results
=========

The verdicts and main figures of the six release runs, read from each run's
report, are given in the following table. Those of the 1.0 revisions equal
run 10's and run 12's; those of the grade equal run 13's recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Base lane
     - Base cluster
     - Eco lane
     - Eco cluster
     - Grade lane
     - Grade cluster
   * - verdict (release)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack at SS (ps)
     - +64.8
     - +29.1
     - +59.8
     - +29.2
     - +94.6
     - +38.7
   * - hold slack at FF (ps)
     - +7.7
     - +10.4
     - +7.5
     - +10.4
     - +3.7
     - +6.0
   * - placed cells
     - 25,180
     - 33,625
     - 25,393
     - 33,625
     - 21,017
     - 29,647
   * - cell area (um2)
     - 4,126.4
     - 4,934.2
     - 4,152.1
     - 4,934.2
     - 3,808.8
     - 4,799.4
   * - power (mW, estimate)
     - 38.9
     - 180.5
     - 38.9
     - 180.7
     - 42.6
     - 198.4
   * - leakage (mW, estimate)
     - 0.549
     - 0.305
     - 0.550
     - 0.305
     - 0.547
     - 0.322
   * - static drop, worst rail (estimate)
     - 0.34%
     - 1.53%
     - 0.34%
     - 1.53%
     - 0.50%
     - 1.64%
   * - mutants killed, all and control
     - 90%, 85%
     - 93.3%, 85%
     - 86.7%, 85%
     - 90%, 85%
     - 86.7%, 85%
     - 90%, 85%
   * - disturbance, ECO 2 against ECO 1
     - n/a
     - n/a
     - 0.193%
     - 0%
     - n/a
     - n/a

Both grade configurations judged their die-area goals (``goals`` passed),
which run 12 could not for the grade's lane.

ECO 1's disturbance steps ran every check that the Makefile names, and each
was read from the verdict lines: the lane's placement, frozen and goals
checks passed (``eco_disturbance_pct`` 0.789%), and the cluster's placement,
frozen, bench and goals checks passed (0%). Their verdicts are PARTIAL, as
runs of a few checks are.

The project's own checks passed on each revision and on the grade, as the
following table shows. The grade's equivalence step proved both levels'
final netlists equivalent to their synthesis netlists.

===========================  ==================  ==================  ==================
Own check                    Base                Eco revision        Grade
===========================  ==================  ==================  ==================
room check                   PASS                n/a                 n/a
scan shift, lane             10 chains, 5,671    10 chains, 5,689    10 chains, 5,689
                             flops               flops               flops
scan shift, cluster          40 chains, 29,127   40 chains, 29,199   40 chains, 29,199
                             flops               flops               flops
four-state reset check       PASS                PASS                PASS
flat setup at SS (ps)        +59.3               +51.2               +61.5 (ports +45.9)
flat hold at FF (ps)         +9.0                +7.8                +6.1
Vt mix, SLVT share           0%, 0%              0%, 0%              0.8%, 8.5%
===========================  ==================  ==================  ==================

The flat check reports the grade's cluster port paths apart and does not
judge them (section 18.8 of the specification): at FF they read -3.7 ps of
hold in the functional mode (139 endpoints, -175.1 ps in total) and -2.5 ps
in the shift mode (60 endpoints, -58.2 ps), as in run 13, whose record gives
the cause (the lanes' registers clocked about 16 ps ahead of the cluster's
own). The sign-off command's timing of the same ports, with the cluster's
0 ns external delays, passes. The shift mode's figure was not given in run
13's record.

Release 1.2 is declared on these runs: both 1.0 revisions of both levels and
the recovered grade at both levels pass the sign-off command with the release
bars in one clean-checkout run, ECO 1's and ECO 2's disturbance goals pass,
the own checks pass, and ``signoff/pending`` is empty.

5 Report lines
==============

The last lines of the six release runs and of ECO 1's two steps:

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PARTIAL lane-eco1 (not signed off): 3 passed; not run: lock, design, ...
    SIGNOFF PARTIAL cluster-eco1 (not signed off): 4 passed; not run: lock, design, ...
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO 1's steps, check by check:

::

    PASS  placement    4 of 4 items passed, 10 s
    PASS  frozen       5 of 5 items passed, 36 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 14 s
    PASS  frozen       4 of 4 items passed, 20 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  goals        4 of 4 items passed, 0 s

The grade's flat check at FF, functional mode:

::

    setup  ports           619     173.7         0.0        0
    setup  judged                  421.7         0.0
    hold   ports           638      -3.7      -175.1      139
    hold   judged                    6.1         0.0

6 Not done
==========

The ECO 1 configurations serve only the disturbance check and had no whole
run. The listed weaknesses of run 13 stand unchanged: the lanes' early
clocking at the top (311 lane-pin hold buffers in the cluster, the flat
check's port figures above) and the two surviving mutants of the locked
testbench.
