=============================================
Run 12: release run of 1.0 and the grade
=============================================

1 Purpose
=========

Build every level of both 1.0 revisions and of the 1.1 GHz grade from a clean
clone, run the sign-off command with the release bars on all six
configurations, one whole sign-off at a time, and run ECO 1's disturbance
steps and the project's own checks on the final netlists of each revision and
of the grade, as ``make signoff`` orders them.

2 How it ran
============

A fresh clone of commit 896b48f, with an empty build folder, in a folder whose
parent holds the locked files, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` once, with an empty environment apart from ``PATH`` and an
empty ``HOME``. Nothing was committed into the clone during the run and
nothing was run again. The lock check was judged in each configuration (it is
in none of the verdict lines' lists of checks not applicable), and the
target ended with exit status 0 after 14,353 s.

3 Times
=======

The wall time of each step, at eight threads for the flow and eight jobs for
the sign-off command, as the target logged it, is given in the following
table.

=====================================  ============
Step                                   Time (s)
=====================================  ============
flow, lane                             68
flow, cluster                          148
floorplan checks                       10
ECO 1, lane and cluster                71
ECO 2, lane and cluster                69
flow, grade at both levels             298
equivalence of the grade               22
hand-off views                         73
sign-off, base lane                    1,102
sign-off, base cluster                 2,922
sign-off, eco lane                     1,069
sign-off, eco cluster                  2,859
ECO 1 disturbance, lane                102
ECO 1 disturbance, cluster             111
room check                             31
own checks of the base                 621
own checks of the eco revision         605
sign-off, grade lane                   1,213
sign-off, grade cluster                2,361
own checks of the grade                598
=====================================  ============

4 Results
=========

The verdicts and main figures of the six release runs, read from each run's
report, are given in the following table. They equal the recorded figures of
run 10 (1.0 revisions) and run 11 (the grade).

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
     - +89.5
     - +44.1
   * - hold slack at FF (ps)
     - +7.7
     - +10.4
     - +7.5
     - +10.4
     - +7.7
     - +12.7
   * - placed cells
     - 25,180
     - 33,625
     - 25,393
     - 33,625
     - 24,260
     - 33,975
   * - power (mW, estimate)
     - 38.9
     - 180.5
     - 38.9
     - 180.7
     - 42.8
     - 198.9
   * - static drop, worst rail (estimate)
     - 0.34%
     - 1.53%
     - 0.34%
     - 1.53%
     - 0.46%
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

ECO 1's disturbance steps ran every check that the Makefile names, and each
was read from the verdict lines: the lane's placement, frozen and goals
checks passed (``eco_disturbance_pct`` 0.789%), and the cluster's placement,
frozen, bench and goals checks passed (0%). Their verdicts are PARTIAL, as
runs of a few checks are.

The project's own checks passed on each revision and on the grade, as the
following table shows.

===========================  ==================  ==================  ==================
Own check                    Base                Eco revision        Grade
===========================  ==================  ==================  ==================
room check                   PASS                n/a                 n/a
scan shift, lane             10 chains, 5,671    10 chains, 5,689    10 chains, 5,689
                             flops               flops               flops
scan shift, cluster          40 chains, 29,127   40 chains, 29,199   40 chains, 29,199
                             flops               flops               flops
four-state reset check       PASS                PASS                PASS
flat setup at SS (ps)        +59.3               +51.2               +61.1 (ports +38.7)
flat hold at FF (ps)         +9.0                +7.8                +9.1
Vt mix, SLVT share           0%, 0%              0%, 0%              0.6%, 3.8%
===========================  ==================  ==================  ==================

Release 1.1 is declared on these runs: both 1.0 revisions of both levels and
the grade at both levels pass the sign-off command with the release bars in
one clean-checkout run, ECO 1's and ECO 2's disturbance goals pass, the own
checks pass, and ``signoff/pending`` is empty.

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
    SIGNOFF PASS lane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cluster_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO 1's steps, check by check:

::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  frozen       5 of 5 items passed, 98 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  frozen       4 of 4 items passed, 55 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  goals        4 of 4 items passed, 0 s

6 Not done
==========

The grade's lane has no die-area goal in its limits (``goals`` not
applicable in ``lane_fast``); its die, 20,472.3 um2, is given in run 11 for
the limits. The ECO 1 configurations serve only the disturbance check and had
no whole run.
