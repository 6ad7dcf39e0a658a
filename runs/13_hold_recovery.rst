==================================================
Run 13: hold recovery of the 1.1 GHz grade
==================================================

1 Purpose
=========

Remove the grade's hold buffers at their causes (Sabik-VSE cluster
specification, section 18.8), keep every margin of the specification, and
sign the recovered grade off at both levels. The locked limits were copied
first; they add the grade's die-area goals, which both configurations now
judge.

2 Starting point and correlation
================================

An empty build folder rebuilt run 11's grade unchanged (``make fast``, 2.4
minutes), and ``make hold-causes`` on it gave run 11's 3,590 and 5,719 hold
buffers. Each level's hold slack at FF was then read endpoint by endpoint
with the flow's parasitics and with those of a sign-off run (``--only
slack``), and against the flat check. The figures are in section 18.8.1 of
the specification: the flow read up to +5.03 ps (lane) and +5.95 ps
(cluster) above sign-off at endpoints under 60 ps of flow slack, and the
flat check up to 0.01 ps and 1.76 ps below the level alone. The lane's pin
arrivals read with sign-off's extraction differ from the flow's by at most
3.4 ps. A power run of run 11's layouts gave the release 1.1 figures of
section 7 below.

A first try at the SRAM schedule set a latency on the SRAM clock pins and
let the tree builder build it as skew. The builder met it by delaying every
register of the lane by about 35 ps at FF (register mean 123.9 to 158.7 ps,
663 against 281 clock buffers), which would have raised the insertion delay
and the tree's power, so the lead is made by moving each SRAM's leaf buffer
up the built tree instead (``flow/clock_lead.tcl``). Taking the SRAM's clock
pin onto an upper net without its leaf loaded that net so much that the
drivers moved by 3 to 44 ps, so the leaf stays, at its own size or larger.

3 Layout runs
=============

Each run rebuilt both levels from the floorplan (about 3 minutes). Release
1.0's levels and revisions were rebuilt at the new commit and at the lock
commit in two clones: the 34 netlists, DEFs, GDS and lane views of the lane,
the cluster and both ECO revisions were byte-identical. The runs are given in
the following table (hold buffers by ``make hold-causes``, timing by
sign-off's checks where they ran).

====  ===========================================  ==========  ==========  ===============================
Run   Change                                       Lane hold   Cluster     Result
                                                   buffers     hold
====  ===========================================  ==========  ==========  ===============================
13a   guard band 6 ps, lead 35 ps, chain order,    339         938         sign-off timing: lane ``sdc``
      hold buffer cells, lane budgets                                      failed, cluster slew failed
13b   review's findings, ring pins at 0 ps,        355         941         (not signed off)
      chain end, cluster 7 ps, routes repaired
13c   lead 40 ps                                   347         989         (not signed off)
13d   cluster guard band 8 ps                      347         1,032       timing groups pass, +3.5 and
                                                                           +3.6 ps hold
13e   cluster guard band 10 ps                     347         1,117       reset check and equivalence
                                                                           failed at the cluster
13f   chain end through scan-only cells            340         1,330       signed off (section 6)
====  ===========================================  ==========  ==========  ===============================

Run 13a met both levels in the flow, but sign-off's ``sdc`` check of the lane
failed, because the lane's port limits of sign-off asked every minimum input
delay to be 0 ps or less (``fill_data[0] ... [0.007, 0.5454] ns ... min at
most 0``). The grade's lane now has port limits of its own for the budgeted
inputs (``signoff/lane_fast_ports.toml``), in both modes. The cluster's
``electrical`` check failed on one slew:

::

    fail slew/func/SS: 2 pins over; worst rebuffer25/A 0.2997 ns (at most 0.2),
         ring_in_data[15] 0.2374 ns (at most 0.2)

The ring input drove 35 fF of wire to a buffer 189 um away, alone now that
no hold buffer sat at the port, so the grade repairs electrical limits on
the global routes as well (run 13b on). A reviewer with no part in the plan
then reported eleven findings, answered in ``doc/design_review.rst`` as
HR-1 to HR-11. Run 13b took them in: the ring pins and ``scan_in[9]`` and
``scan_out[9]`` keep 0 ps at both ends, each chain ends at the group nearest
its scan output, and the guard band counts the flat check's difference.
Run 13c raised the lead to 40 ps, where the library's own clock to QN puts
it.

Read again on run 13d's layouts, the cluster's flow was up to +7.70 ps above
sign-off near its aim (at ``u_lane2/fill_valid``) and the flat check 1.34 ps
below, so the cluster's guard band became 10 ps (run 13e); the lane's
reading gave 5 ps, and the lane keeps 6. The flat check's comparison first
took the port paths in too, which it counts from the mean of every register
and reports apart (3.75 ps); they are left out since.

Run 13e's cluster failed the four-state reset check (``fill_tready unknown
at 71.000 ns``) and the equivalence check (``Verdict: NOT-EQUIVALENT``,
suspect ``u_fill_distributor.fill_tready``). The netlists of runs 13a, 13b
and 13d failed the reset check the same way; no earlier run had been put
through it. A bisection by stage found the tree stage, and within it the
chain order: the end of a chain was taken as the input of the buffer or
inverter nearest the last flop on the way to the scan output, and where that
cell also fed logic, moving its input to the new last flop rewired a
functional net (35 such pins at the cluster). The end is now the input of
the cell nearest the flop whose output serves the scan output alone. Run
13f's netlists are equivalent to the RTL at both levels, pass the reset
check, and shift through every chain.

4 Hold buffers by cause
=======================

The hold buffers of release 1.1 (run 11) and of run 13f, by ``make
hold-causes`` on each level's final DEF, are given in the following table.

=====================  ==========  ==========  ==========  ==========
Cause                  Lane 1.1    Lane 1.2    Cluster     Cluster
                                               1.1         1.2
=====================  ==========  ==========  ==========  ==========
scan hop               1,709       117         2,434       224
SRAM input             851         0           1,108       0
port                   1,013       214         2,001       765
lane pin               n/a         n/a         26          311
other                  17          9           150         30
total                  3,590       340         5,719       1,330
placed cells           24,260      21,017      33,975      29,647
share of placed cells  14.8%       1.6%        16.8%       4.5%
=====================  ==========  ==========  ==========  ==========

Over the chip's four lanes and the top the count falls from 20,079 to
4 x 340 + 1,330 = 2,690, against the target of 10,000. The lane's share of
1.6% is under the target of 7%. Hold repair also sized 94 of the lane's
and 83 of the cluster's port input buffers to hold buffer cells; these cells
stand at the ports in both releases and are not counted above. The hold
buffers are HB1xp67 to HB4xp67 but for 2 BUFx2 in the lane and 18 buffers
at the cluster.

The chain order cut the hops between clock nets from 3,578 to 648 of 5,689
in the lane and from 2,467 to 556 of 6,443 at the cluster. The SRAM leads at
FF on the placed tree are given in the following table (tree stage's
report). Where no tap lies nearer the aim without moving the drivers, repair
covers the rest, and no SRAM input needed a buffer at either level.

==============================================  ===========  ==========
SRAM                                            Lead (ps)    Tap
==============================================  ===========  ==========
lane, bank 0, SRAM 0                            38.9         leaf, BUFx12f
lane, bank 0, SRAM 1                            23.1         leaf, BUFx12f
lane, bank 1, SRAM 0                            39.7         leaf, BUFx12f
lane, bank 1, SRAM 1                            20.0         leaf, BUFx12f
cluster, query buffer                           43.2         level 6, BUFx16f
cluster, result buffer                          43.9         leaf, BUFx8
==============================================  ===========  ==========

The worst SRAM input hold at FF with sign-off's extraction in the lane is
+19.5 ps (bank 0, SRAM 0, ``wd_in[127]``, estimate), against +19.0 ps in
release 1.1.

The lane pins' cause at the cluster rose from 26 to 311. With the SRAM pins
ahead, the lane's timing view gives a minimum clock tree path of about 80 ps
against 110 ps in release 1.1 (maximum 134 against 126 ps), and the
cluster's tree now clocks the lanes' registers about 16 ps ahead of its own
at FF (flat check: lane registers from 287.1 ps, the cluster's own average
303.1 ps; release 1.1: 5 ps behind). That adds 16 ps of hold need on every
path from a lane output to the top, which the top pays. The score and scan
outputs' budgets of section 18.8.4 were set before this skew existed.
Balancing the lanes' registers with the top's, or leaving the SRAM pins out
of the view's tree path, was not tried in this run.

5 Sign-off
==========

Both configurations ran the whole sign-off command with ``--record``, one
at a time, on run 13f. The verdict lines are given below.

::

    SIGNOFF PASS lane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock and goals checks were judged in both, the die-area goals included
(lane 20,472.3 um^2, cluster box 154,483.2 um^2).

The main figures against release 1.1 (run 11) are given in the following
table. Figures that pass through an SRAM are estimates.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Lane 1.1    Lane 1.2    Cluster     Cluster
                                                               1.1         1.2
=====================================  ==========  ==========  ==========  ==========
setup slack, SS (ps)                   +89.5       +94.6       +44.1       +38.7
hold slack, FF (ps)                    +7.7        +3.7        +12.7       +6.0
worst SRAM input hold, FF (ps)         +19.0       +19.5       n/a         +27.7
clock insertion, SS (ps)               206         211         458         496
clock insertion, FF (ps)               n/a         127         277         310
port skew, SS (ps)                     7.1         12.1        7.2         10.4
placed cells                           24,260      21,017      33,975      29,647
cell area (um^2)                       4,067.2     3,808.8     4,988.8     4,799.4
leakage at the power corner (mW)       0.550       0.547       0.321       0.322
total power on the workload (mW)       42.76       42.63       198.9       198.35
static drop, worst rail                0.46%       0.50%       1.64%       1.64%
SLVT share                             0.6%        0.8%        3.8%        8.5%
=====================================  ==========  ==========  ==========  ==========

Hold slack at sign-off now lies closer to zero, as the smaller guard bands
intend: the lane's +3.7 ps and the cluster's +6.0 ps are what the guard bands
leave after sign-off's extraction. Read on these final layouts, the flow was
at most +4.89 ps (lane) and +5.16 ps (cluster) above sign-off near its aim,
and the flat check at most 0.82 ps below the cluster alone, inside the guard
bands of 6 and 10 ps (``make hold-correlation``).

The cluster's clock insertion rose by 38 ps at SS with the lanes' new views
(section 4). Its SLVT share rose from 3.8% to 8.5%, all from setup repair,
under the limit of 25%. The cluster's netlist from synthesis changed
(22,066 to 21,987 cells) because synthesis reads the lane's slow timing view,
whose pin timing the lane budgets change; the lane's netlist from synthesis
is byte-identical to release 1.1's. Both final netlists are proved equal to
the RTL.

6 Own checks and the flat check
===============================

On run 13f's final netlists: ``make fast-equivalence`` gave ``Verdict:
EQUIVALENT`` at both levels, the four-state reset check passed on the RTL and
the netlists, the scan shift check passed through all 10 lane chains (5,689
flops) and 40 cluster chains (29,199 flops), the Vt mix passed (lane 170 SLVT
cells of 21,012, cluster 2,517 of 29,628), and the floorplan check passed at
both levels, the notch at x 182.68 um among its rules. The flat check at
0.909 ns passed, as given in the following lines.

::

    setup  judged                   61.5         0.0        (func, SS)
    setup  ports           619      45.9         0.0        0
    hold   judged                    6.1         0.0        (func, FF)
    hold   ports           638      -3.7      -175.1      139
    flat timing shift ff: PASS

The port paths, which the flat check counts from the mean of every register
and reports apart, read down to -3.7 ps of hold at FF (``fill_tdata[181]``
into ``u_fill_distributor.in_data[181]``). With the lanes' registers 16 ps
ahead of the cluster's own, that mean lies 16 ps before the one from which
sign-off counts the cluster's port budgets (287.1 against 303.1 ps), where
the same paths pass (cluster hold +6.0 ps). Release 1.1 read +19.4 ps there.
It is listed as a weakness with the skew of section 4.

``make lane-pin-budget`` on the final layouts gives arrivals of 41.8 ps and
more at every budgeted input group, above its budget, and needs of the top
up to 41.8 ps after the lane's reference at the scan outputs, against a
budget of -17 ps, which the top's repair pays (the lane-pin cause of section
4). The check was seen to fail on a lane constraint file without clocks
(``make lane-pin-budget-test``), and the correlation's comparison on a
reading with a line it cannot parse (``make hold-correlation-test``).

7 Not done
==========

The release run of release 1.2, a clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` of both 1.0 revisions and the grade, was not run in
this session. The skew between the lanes' registers and the top's was found
on the final layouts and left as it stands.
