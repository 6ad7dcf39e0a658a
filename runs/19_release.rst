===================================================================
Run 19: release run of 1.0, the grade, ECO 3 and ECO 4, release 1.4
===================================================================

1 Purpose
=========

Build every level of both 1.0 revisions, of the 1.1 GHz grade with its
spare cells, of its ECO 3 revision and of its ECO 4 revision (specification
section 18.10) from a clean clone, run the sign-off command with the release
bars on all ten configurations, one whole sign-off at a time, and run ECO
1's disturbance steps, the grid check and the project's own checks on the
final netlists of each revision, as ``make signoff`` orders them. Release
1.4 is declared on this run.

2 How it ran
============

A fresh clone of commit 4d7fa0a, with an empty build folder, in a folder
whose parent holds the locked files, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` once, with an empty environment
apart from ``PATH`` and an empty ``HOME``, on a build machine that had been
replaced since run 18. Nothing was committed into the clone during the run
and nothing was run again. The lock check was judged in each configuration
and passed in each. The target ended with exit status 0 after 13,822 s of
steps (00:12 to 04:02 UTC on 2026-12-24). Other work ran beside it on up to
eight threads for its first half hour (the rebuild below and a CI
rehearsal), so the times are those of a shared machine.

Release 1.3's commit 55de1c9 was cloned beside it and its flows were run
(``make THREADS=4 lane cluster eco1 eco1-cluster eco2 eco2-cluster fast
eco3``, exit status 0 after 11 minutes). The final databases, netlists,
DEFs, GDS and SPEF of its ten levels (base lane and cluster, ECO 1 and
ECO 2 lane and cluster, the grade's lane and cluster and their ECO 3
revisions) and the lanes' LEF and Liberty views, 72 files, have the same
bytes as this run's (``cmp``); only the stage logs differ. Release 1.3's
layouts therefore build unchanged on this machine, and this run's earlier
levels are release 1.3's.

Run 18's build was lost with the earlier machine, so the ECO 4 layouts could
not be compared with it byte for byte. Every figure of the ECO 4
configurations below equals run 18's, and so does the ECO 4 stage's report
of the changed paths in the lane (drop registers +80.9 and +96.9 ps of
setup at SS, the copies' D pins +33.3 and +25.1 ps of hold at FF).

Commits after 4d7fa0a change documents only.

3 Times
=======

The wall time of each step, at eight threads for the flow and eight jobs for
the sign-off command, as the target logged it, is given in the following
table.

=====================================  ============
Step                                   Time (s)
=====================================  ============
flow, lane                             50
flow, cluster                          99
floorplan checks                       6
ECO 1, lane and cluster                44
ECO 2, lane and cluster                43
flow, grade at both levels             239
equivalence of the grade               13
ECO 3 and spare inventory              125
ECO 4 and its pictures                 201
hand-off views                         131
sign-off, base lane                    631
sign-off, base cluster                 1,382
sign-off, eco lane                     526
sign-off, eco cluster                  1,705
ECO 1 disturbance, lane                57
ECO 1 disturbance, cluster             61
room check                             22
own checks of the base                 515
own checks of the eco revision         433
sign-off, grade lane                   488
sign-off, grade cluster                1,328
own checks of the grade                450
sign-off, ECO 3 lane                   535
sign-off, ECO 3 cluster                1,397
own checks of the ECO 3 revision       505
sign-off, ECO 4 lane                   658
sign-off, ECO 4 cluster                1,637
own checks of the ECO 4 revision       528
grid check                             13
=====================================  ============

4 Results
=========

The verdicts and main figures of the ten release runs, read from each run's
report, are given in the following tables. Hold is the worst of the three
corners. The 1.0 revisions' and the grade's figures and those of ECO 3
equal run 16's, and those of ECO 4 equal run 18's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - Figure
     - Base lane
     - Base cluster
     - Eco lane
     - Eco cluster
   * - verdict (release)
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack at SS (ps)
     - +64.8
     - +29.1
     - +59.8
     - +29.2
   * - hold slack (ps)
     - +7.7
     - +10.4
     - +7.5
     - +10.4
   * - placed cells
     - 25,180
     - 33,625
     - 25,393
     - 33,625
   * - cell area (um2)
     - 4,126.4
     - 4,934.2
     - 4,152.1
     - 4,934.2
   * - power (mW, estimate)
     - 38.9
     - 180.5
     - 38.9
     - 180.7
   * - leakage (mW, estimate)
     - 0.549
     - 0.305
     - 0.550
     - 0.305
   * - static drop, worst rail (estimate)
     - 0.34%
     - 1.53%
     - 0.34%
     - 1.53%
   * - mutants killed, all and control
     - 90%, 85%
     - 93.3%, 90%
     - 90%, 85%
     - 93.3%, 90%

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10

   * - Figure
     - Grade lane
     - Grade cluster
     - ECO 3 lane
     - ECO 3 cluster
     - ECO 4 lane
     - ECO 4 cluster
   * - verdict (release)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack at SS (ps)
     - +93.5
     - +53.3
     - +93.5
     - +53.3
     - +93.5
     - +53.3
   * - hold slack (ps)
     - +3.4
     - +6.5
     - +3.1
     - +6.5
     - +3.3
     - +6.5
   * - placed cells
     - 21,549
     - 29,868
     - 21,549
     - 29,868
     - 21,549
     - 29,868
   * - cell area (um2)
     - 3,866.3
     - 4,695.4
     - 3,866.3
     - 4,695.4
     - 3,866.3
     - 4,695.4
   * - power (mW, estimate)
     - 42.7
     - 198.4
     - 42.7
     - 198.4
     - 42.7
     - 198.4
   * - leakage (mW, estimate)
     - 0.548
     - 0.316
     - 0.548
     - 0.316
     - 0.548
     - 0.316
   * - static drop, worst rail (estimate)
     - 0.57%
     - 1.64%
     - 0.57%
     - 1.64%
     - 0.57%
     - 1.64%
   * - nets rerouted (sign-off)
     - n/a
     - n/a
     - 60
     - 13
     - 45
     - 2
   * - mutants killed, all and control
     - 90%, 85%
     - 93.3%, 90%
     - 90%, 85%
     - 93.3%, 90%
     - 90%, 85%
     - 93.3%, 90%

The grade cluster's power reads 198.446 mW, ECO 3's 198.448 mW and ECO 4's
198.449 mW, the values recorded in ``runs/signoff.csv``; run 16's table
rounded the first two to 198.5 mW. ECO 3 and ECO 4
added, removed, moved and resized no cell at either level. ECO 4's lane hold
is +3.6 ps at SS, +3.3 ps at TT and +3.9 ps at FF, and its cluster's +19.8,
+12.0 and +6.5 ps.

ECO 1's disturbance steps ran every check that the Makefile names, and each
was read from the verdict lines: the lane's placement, frozen and goals
checks passed (``eco_disturbance_pct`` 0.789%), and the cluster's placement,
frozen, bench and goals checks passed (0%). Their verdicts are PARTIAL, as
runs of a few checks are.

The project's own checks passed on each revision, as the following table
shows. The equivalence steps proved the final netlists of both levels of
the grade, of ECO 3 and of ECO 4 equivalent to their synthesis netlists and
to the patched RTL. The grid check found the special nets of every level of
ECO 1 to ECO 4 equal to their start's (8 pairs).

========================  ===========  ===========  ===========  ===========  ===========
Own check                 Base         Eco          Grade        ECO 3        ECO 4
========================  ===========  ===========  ===========  ===========  ===========
room check                PASS         n/a          n/a          n/a          n/a
scan shift, lane          10 chains,   10 chains,   10 chains,   10 chains,   10 chains,
                          5,671 flops  5,689 flops  5,720 flops  5,720 flops  5,720 flops
scan shift, cluster       40 chains,   40 chains,   40 chains,   40 chains,   40 chains,
                          29,127       29,199       29,366       29,366       29,366
                          flops        flops        flops        flops        flops
four-state reset check    PASS         PASS         PASS         PASS         PASS
flat setup at SS (ps)     +34.3        +34.4        +43.0        +43.0        +43.0
flat hold at FF (ps)      +9.0         +7.8         +6.2         +6.2         +6.2
flat ports, setup SS and  n/a          n/a          +43.0, +9.9  +43.0, +9.9  +43.0, +9.9
hold FF (ps)
Vt mix, SLVT share        0%, 0%       0%, 0%       0.9%, 4.6%   0.9%, 4.6%   0.9%, 4.6%
hold buffers, lane and    n/a          n/a          451, 977     451, 977     451, 977
cluster
spares free, lane and     n/a          n/a          403, 559     384, 554     368, 554
cluster, ties aside
========================  ===========  ===========  ===========  ===========  ===========

Release 1.4 is declared on these runs: both 1.0 revisions of both levels,
the grade with spares, its ECO 3 revision and its ECO 4 revision at both
levels pass the sign-off command with the release bars in one
clean-checkout run, ECO 1's and ECO 2's disturbance goals pass, the grid
check passes and the own checks pass. The one row of ``signoff/pending``,
``fast_lane_balance``, is the project's own target and stays open.

5 Report lines
==============

The last lines of the ten release runs and of ECO 1's two steps:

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
    SIGNOFF PASS lane_fast-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_fast-eco4: 31 passed; not applicable: antenna, rebuilt, faults

The ECO 4 revision's flat check at FF, functional mode:

::

    setup  ports           619     176.4         0.0        0
    setup  judged                  176.4         0.0
    hold   ports           635       9.9         0.0        0
    hold   judged                    6.2         0.0

6 CI
====

``.ci/run`` on a clean clone of commit 2094dad, with an empty ``HOME``,
ended with exit status 0 after 1,128 s, beside the first half hour of the
release run, and on a clean clone of commit 0fafcf1, which declares the
release, after 1,081 s on an otherwise idle machine. Both commits differ
from 4d7fa0a in documents only.

7 Not done
==========

The ECO 1 configurations serve only the disturbance check and had no whole
run. The lanes' clock balance against the cluster's own stays outside its
5 ps target (run 15, ``fast_lane_balance``). ECO 3's gates that ECO 4 left
without loads are not returned to the free spares. The two faults of the
copies' reset that no port-level run detects (verification plan, section
8.3) stand.
