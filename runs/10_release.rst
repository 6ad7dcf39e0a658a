=============================================
Run 10: release runs of both revisions
=============================================

1 Purpose
=========

Build both revisions of every level from a clean clone, ECOs included, and
run the sign-off command with the release bars on each configuration of the
two revisions, with the project's own checks on both revisions' final
netlists.

2 How it ran
============

A clone of commit f67c9c6 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` with an empty environment apart from
``PATH``. The clone has no folder of locked limits beside it, so the lock
check had nothing to compare there and is N/A; it passes in the working
repository. While the
base runs went on, the clone was fast-forwarded to later commits that changed
only documents and the record (``runs/signoff.csv``), never a source, script
or setting.

The eco lane's first release run failed one item of its record check: its
disturbance figure, a goal, had not been recorded, because the runs that
recorded the eco lane left the goals out. The figure was recorded
(0.193%), the chain was stopped while the eco cluster's run was under way,
since that run's level check needs a passing lane, and the two eco runs were
started again in the same clone. Before the eco cluster's second run its
recorded power was written again from the eco lane's passing run: the first
record (25.0 mW) had counted no lane, because its lane report came from a run
of a few checks. The steps that follow the four runs in ``make signoff`` (ECO
1's disturbance, the room check and the own checks of both revisions) ran in
the same clone with the commands of the Makefile.

3 Times
=======

The wall time of each step, at eight threads for the flow and eight jobs for
the sign-off command, is given in the following table.

=====================================  ============
Step                                   Time (s)
=====================================  ============
flow, lane to GDS and pictures         126
flow, cluster to GDS and pictures      345
floorplan checks                       18
ECO 1, lane and cluster                102
ECO 2, lane and cluster                96
hand-off views                         52
sign-off, base lane                    1,100
sign-off, base cluster                 3,325
sign-off, eco lane (second run)        1,195
sign-off, eco cluster (second run)     3,289
ECO 1 disturbance, lane and cluster    94 and 108, one check each
                                       (see section 4)
room check                             35
own checks of the base                 692
own checks of the eco revision         647
=====================================  ============

The longest sign-off groups were drc (3,316 s and 3,280 s at the two
clusters, 1,009 s and 1,116 s at the lanes), mutants (2,423 s and 2,341 s at
the clusters, about 1,100 to 1,190 s at the lanes), and the timing groups, gatesim
and ir at 900 to 1,500 s, side by side.

4 Results
=========

The verdicts and main figures of the release runs are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base lane
     - Base cluster
     - Eco lane
     - Eco cluster
   * - verdict (release)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack at SS (ps)
     - +64.8
     - +29.1
     - +59.8
     - +29.2
   * - hold slack at FF (ps)
     - +7.7
     - +10.4
     - +7.5
     - +10.4
   * - placed cells
     - 25,180
     - 33,625
     - 25,393
     - 33,625
   * - power (mW, estimate)
     - 38.9
     - 180.5
     - 38.9
     - 180.7
   * - static drop, worst rail
     - 0.34%
     - 1.53%
     - 0.34%
     - 1.53%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - disturbance against the start
     - n/a
     - n/a
     - ECO 2: 0.193%
     - ECO 2: 0%

ECO 1's disturbance against the base was not judged in these runs. The two
steps of ``make signoff`` for it ran ``signoff/lane_eco1.toml --only frozen``
and ``signoff/cluster_eco1.toml --only bench``, because the commas of their
check lists split the arguments of the Makefile's timing macro, and a PARTIAL
verdict exits 0, so the target passed. The lane's frozen check of that run
(200 cells added, 33 removed, none moved or resized, 398 nets rerouted) agrees
with run 08. The goal ``eco_disturbance_pct`` and the cluster's frozen and
placement checks were judged in run 11, on the same release build, with the
steps mended: the lane's frozen, placement and goals checks pass (0.789% of
the lane, 398 nets rerouted) and the cluster's bench, frozen, placement and
goals checks pass (0%). ECO 2 against ECO 1: 49 added, 3 removed,
none moved or resized, 127 nets rerouted, 0.193%.

The project's own checks pass on both revisions: the room check, scan shift
through every chain (base 5,671 lane and 29,127 cluster flops, eco 5,689 and
29,199), the four-state reset check on each revision's RTL and netlists, flat
timing (base setup +59.3 ps at SS and hold +9.0 ps at FF, eco setup +51.2 ps and hold +7.8 ps), and
the Vt mix (LVT only at every level).

Release 1.0 is declared on these runs: both revisions of both levels pass
the sign-off command with the release bars, each ECO stays within 1% of its
level's instances, and ``signoff/pending`` is empty.

5 Not done
==========

The ECO 1 configurations describe a state that is not delivered and serve
only its disturbance check, so they had no whole or release run.

6 Report lines
==============

The last lines of the four release runs:

::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The frozen and goal items of the eco cluster, and the drop of its rails:

::

    PASS  frozen       4 of 4 items passed, 87 s
    pass die_area_um2/min: 1.5415e+05 (at least 1.538e+05)
    pass die_area_um2/max: 1.5415e+05 (at most 1.545e+05)
    pass bench_lines_per_cycle: 0.992 (at least 0.97)
    pass eco_disturbance_pct: 0 (at most 1)
    pass drop/VDD: 1.1659 % (at most 2), 8.16 mV at u_result_writer.u_result_buffer.u_macro (9.44, 349.2)
    pass drop/VSS: 1.533 % (at most 2), 10.7 mV at u_lane0 (122.58, 327.24)
