========================================================================
Run 16: release run of 1.0, the grade with spares and its ECO 3 revision
========================================================================

1 Purpose
=========

Build every level of both 1.0 revisions, of the 1.1 GHz grade with its
spare cells (specification section 18.9) and of the grade's ECO 3 revision
from a clean clone, run the sign-off command with the release bars on all
eight configurations, one whole sign-off at a time, and run ECO 1's
disturbance steps and the project's own checks on the final netlists of
each revision, as ``make signoff`` orders them. Release 1.3 is declared on
this run.

2 How it ran
============

A fresh clone of commit 55de1c9, with an empty build folder, in a folder
whose parent holds the locked files, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` once, with an empty environment
apart from ``PATH`` and an empty ``HOME``. Nothing was committed into the
clone during the run and nothing was run again. The lock check was judged
in each configuration and passed in each. The target ended with exit status
0 after 10,224 s of steps (06:20 to 09:11 UTC). Other work ran beside it on
up to four threads, so the times are those of a shared machine.

An earlier start of the same run, on commit 323864b, ended with the session
after the base lane, base cluster and eco lane had passed, and was not used.
Commit 55de1c9 differs from 323864b in documents only.

The final netlists, DEFs and GDS of all ten levels (base lane and cluster,
ECO 1 and ECO 2 lane and cluster, the grade's lane and cluster and their ECO
3 revisions) have the same SHA-256 sums as those of run 15's build. The
1.0 levels were byte-identical to release 1.2's in run 15, so they still
are.

3 Times
=======

The wall time of each step, at eight threads for the flow and eight jobs for
the sign-off command, as the target logged it, is given in the following
table.

=====================================  ============
Step                                   Time (s)
=====================================  ============
flow, lane                             42
flow, cluster                          88
floorplan checks                       7
ECO 1, lane and cluster                43
ECO 2, lane and cluster                46
flow, grade at both levels             221
equivalence of the grade               13
ECO 3 and spare inventory              122
hand-off views                         127
sign-off, base lane                    620
sign-off, base cluster                 1,529
sign-off, eco lane                     641
sign-off, eco cluster                  1,357
ECO 1 disturbance, lane                39
ECO 1 disturbance, cluster             52
room check                             16
own checks of the base                 405
own checks of the eco revision         407
sign-off, grade lane                   508
sign-off, grade cluster                1,315
own checks of the grade                397
sign-off, ECO 3 lane                   488
sign-off, ECO 3 cluster                1,298
own checks of the ECO 3 revision       443
=====================================  ============

4 Results
=========

The verdicts and main figures of the eight release runs, read from each
run's report, are given in the following table. Hold is the worst of the
three corners. The 1.0 revisions' figures equal run 14's, and those of the
grade and its ECO 3 revision equal run 15's.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 10 10

   * - Figure
     - Base lane
     - Base cluster
     - Eco lane
     - Eco cluster
     - Grade lane
     - Grade cluster
     - ECO 3 lane
     - ECO 3 cluster
   * - verdict (release)
     - PASS
     - PASS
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
     - +93.5
     - +53.3
     - +93.5
     - +53.3
   * - hold slack (ps)
     - +7.7
     - +10.4
     - +7.5
     - +10.4
     - +3.4
     - +6.5
     - +3.1
     - +6.5
   * - placed cells
     - 25,180
     - 33,625
     - 25,393
     - 33,625
     - 21,549
     - 29,868
     - 21,549
     - 29,868
   * - cell area (um2)
     - 4,126.4
     - 4,934.2
     - 4,152.1
     - 4,934.2
     - 3,866.3
     - 4,695.4
     - 3,866.3
     - 4,695.4
   * - power (mW, estimate)
     - 38.9
     - 180.5
     - 38.9
     - 180.7
     - 42.7
     - 198.5
     - 42.7
     - 198.5
   * - leakage (mW, estimate)
     - 0.549
     - 0.305
     - 0.550
     - 0.305
     - 0.548
     - 0.316
     - 0.548
     - 0.316
   * - static drop, worst rail (estimate)
     - 0.34%
     - 1.53%
     - 0.34%
     - 1.53%
     - 0.57%
     - 1.64%
     - 0.57%
     - 1.64%
   * - mutants killed, all and control
     - 90%, 85%
     - 93.3%, 90%
     - 90%, 85%
     - 90%, 90%
     - 90%, 85%
     - 90%, 90%
     - 90%, 85%
     - 90%, 90%

ECO 3 added, removed, moved and resized no cell at either level, and
rerouted 60 nets in the lane and 13 at the cluster. Its patch used 18
spares in the lane and 5 at the cluster, and the lane's fanout mend one
spare buffer more. The spare inventory passed at both levels.

ECO 1's disturbance steps ran every check that the Makefile names, and each
was read from the verdict lines: the lane's placement, frozen and goals
checks passed (``eco_disturbance_pct`` 0.789%), and the cluster's placement,
frozen, bench and goals checks passed (0%). Their verdicts are PARTIAL, as
runs of a few checks are.

The project's own checks passed on each revision, as the following table
shows. The equivalence steps proved the grade's and the ECO 3 revision's
final netlists of both levels equivalent to their synthesis netlists and to
the patched RTL.

========================  =============  =============  =============  =============
Own check                 Base           Eco revision   Grade          ECO 3
========================  =============  =============  =============  =============
room check                PASS           n/a            n/a            n/a
scan shift, lane          10 chains,     10 chains,     10 chains,     10 chains,
                          5,671 flops    5,689 flops    5,720 flops    5,720 flops
scan shift, cluster       40 chains,     40 chains,     40 chains,     40 chains,
                          29,127 flops   29,199 flops   29,366 flops   29,366 flops
four-state reset check    PASS           PASS           PASS           PASS
flat setup at SS (ps)     +34.3          +34.4          +43.0          +43.0
flat hold at FF (ps)      +9.0           +7.8           +6.2           +6.2
flat ports, setup SS and  n/a            n/a            +43.0, +9.9    +43.0, +9.9
hold FF (ps)
Vt mix, SLVT share        0%, 0%         0%, 0%         0.9%, 4.6%     0.9%, 4.6%
hold buffers, lane and    n/a            n/a            451, 977       451, 977
cluster
========================  =============  =============  =============  =============

The flat setup figures of the 1.0 revisions are those of the judged
endpoints, which since run 15 take the cluster's port paths from its own
reference. Run 14 gave +59.3 and +51.2 ps for all register paths and did
not judge the ports.

Release 1.3 is declared on these runs: both 1.0 revisions of both levels,
the grade with spares and its ECO 3 revision at both levels pass the
sign-off command with the release bars in one clean-checkout run, ECO 1's
and ECO 2's disturbance goals pass, and the own checks pass. The one row of
``signoff/pending``, ``fast_lane_balance``, is the project's own target and
stays open.

5 Report lines
==============

The last lines of the eight release runs and of ECO 1's two steps:

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PARTIAL lane-eco1 (not signed off): 3 passed; not run: lock, design, ...
    SIGNOFF PARTIAL cluster-eco1 (not signed off): 4 passed; not run: lock, design, ...
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_fast-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_fast-eco3: 31 passed; not applicable: antenna, rebuilt, faults

The grade's flat check at FF, functional mode:

::

    setup  ports           619     176.4         0.0        0
    setup  judged                  176.4         0.0
    hold   ports           635       9.9         0.0        0
    hold   judged                    6.2         0.0

6 Not done
==========

The ECO 1 configurations serve only the disturbance check and had no whole
run. The lanes' clock balance against the cluster's own stays outside its
5 ps target (run 15, ``fast_lane_balance``), and the weaknesses listed in
run 15 stand. The tests of DROP_OFF written in mid-scan came after this run
(commits after 55de1c9) and are not part of release 1.3's bench.
