========================================================
Run 15: spare cells, lane balance and ECO 3 of the grade
========================================================

1 Purpose
=========

Design spare cells into both levels of the 1.1 GHz grade (specification
section 18.9), fix the review findings RR-11 to RR-13 of release 1.2 in the
same layouts, sign the grade off with them, and prove the spares with ECO 3,
a metal-only change at both levels. The 1.0 revisions were rebuilt from the
same sources and are byte-identical to release 1.2's release build (run 14)
in every netlist, DEF, GDS and lane view compared: base lane and cluster,
ECO 1 lane, ECO 2 lane and cluster.

2 Layout runs
=============

Each run rebuilt both levels of the grade from the floorplan with ``make
fast`` (about 3 minutes) and was judged on the tree stage's report, the
flow's final timing and, from run 15e on, the flat check. The runs are
given in the following table. The lane columns give the flat check's
register mean of each lane less the cluster's own (ps, SS and FF).

====  ============================================  ====================  =====================
Run   Change                                        Lanes at SS (ps)      Lanes at FF (ps)
====  ============================================  ====================  =====================
1.2   release 1.2 (flat check of RR-12)             -22, -22, -24, -9     -25, -24, -23, -10
15a   spares, cluster grid 30 x 26 um (31 points)   not routed            not routed
15b   grid 26 x 26 um, delay buffers at the pins    not read flat         not read flat
15c   grid 28 x 26 um (30 points), larger buffers   not read flat         not read flat
15d   grid 26 x 26 um, ring_clk flops, own leaves   not read flat         not read flat
15e   choices refused that move the tree by 1 ps    -13, -14, -10, -4     -2, -2, +5, +10
15f   clock wires of the balance read on M6         -13, -13, -15, -1     -2, -2, +1, +12
15g   lane latency read without a driving cell      -2, +2, -9, -3        +2, +7, +5, +11
====  ============================================  ====================  =====================

Run 15a placed 31 grid groups at the cluster, 1.8% of its cells with the
unit groups, and run 15c only 30 at a pitch of 28 um, because the points
fall differently on the hub strip. Runs 15b and 15d on take 39 at 26 um,
2.2% of the cluster's cells. The review of section 18.9 (SR-11) added a
``ring_clk`` flop in the group beside each ring node (run 15d), so the lane
has five unit groups and 465 spares.

The first balance added buffers at the lanes' clock pins only. In run 15d
a lane that came late could also take a leaf of its own on the net above
its leaf. The tree stage then read the cluster's own registers 18.5 ps later
at SS and 11.0 ps at FF than before, because the new loads sat on upper
nets of the tree, and the lanes balanced before it moved with them. From run
15e a choice that moves a sample of the cluster's registers by more than
1 ps is refused.

The flat check of run 15e read the lanes 10 to 19 ps earlier than the tree
stage had estimated at SS. Two causes were found. The tree stage estimates
clock wires on M5, while the router takes the lanes' long leaf nets (about
105 um between lanes 0 and 1) to M6 and M7, with about 60% of M5's
resistance (run 15f reads them on M6). And the lane's register latency was
read with the boundary driving cell, a BUFx2, on its clock pin, which the
cluster does not drive it with: without it the lane's mean is 12.6 ps lower
at SS and 6.3 ps at FF (run 15g). In run 15g the tree stage's estimate came
within 0.2 to 8 ps of the flat check.

3 Lane clock balance (RR-11)
============================

The balance of run 15g is given in the following table (tree stage's
report, estimated, and the flat check).

=======  ===========================  ================  ================
Lane     Choice                       Estimate SS, FF   Flat SS, FF
=======  ===========================  ================  ================
lane 0   a BUFx4f leaf of its own     -2.3, +3.1        -2.1, +1.8
         on the net above, a BUFx4f
         at the pin
lane 1   two BUFx4f at the pin        -4.4, +2.7        +2.2, +7.0
lane 2   none                         -16.9, +4.2       -8.7, +5.2
lane 3   none                         -4.4, +16.6       -3.0, +10.5
=======  ===========================  ================  ================

Lane 0 meets the target of 5 ps at both corners. Lanes 1 and 2 miss by 2
and 3.7 ps, and lane 3 by 5.5 ps at FF. Lanes 2 and 3 share a leaf at the
east end of the south arm and are fed over a long wire, whose delay changes
little between the corners while the cluster's tree scales by 1.7: no buffer
or tap brings both corners of lane 3 within 5 ps, because it would have to
be earlier at FF and not at SS. The target is listed as missed in
``signoff/pending`` (key ``fast_lane_balance``). Against release 1.2 the
figures of the cluster's sign-off changed as the following table gives.

=======================================  ============  ============
Figure (cluster)                         Release 1.2   Run 15g
=======================================  ============  ============
hold buffers at lane pins                311           0
all hold buffers                         1,330         977
clock insertion, SS / TT / FF (ps)       496 / 377     444 / 327
                                         / 310         / 261
port skew at SS (ps)                     10.4          14.5
SLVT share                               8.5%          4.6%
=======================================  ============  ============

4 Flat port reference (RR-12) and hold cells at the ports (RR-13)
=================================================================

The flat check now counts the cluster's port paths from the register that
the arrival helper picks among the cluster's own registers, and judges them.
On release 1.2's layouts the port paths read +35.3 ps of setup at SS and
+12.3 ps of hold at FF (-3.7 ps before, 139 failing), and +30.0 ps of hold at
SS. The check was seen to fail on a fill input delay raised to 900 ps
(``FAIL  setup: 262 endpoints ports, worst -209.6 ps``). On run 15g all four
sessions pass, as the following lines give.

::

    func ss   setup judged  +43.0 (ports +43.0)   hold judged +18.5 (ports +23.6)
    func ff   setup judged +176.4                  hold judged  +6.2 (ports  +9.9)
    shift ss  setup judged +400.3                  hold judged +18.5 (ports +23.6)
    shift ff  setup judged +636.5                  hold judged  +6.2 (ports  +9.9)

``make hold-causes`` gives the port buffers that hold repair sized to hold
cells a row of their own: release 1.2 had 94 in the lane and 83 at the
cluster, run 15g 116 and 5.

5 Spare cells
=============

The spare counts, the reach of the groups and the figures of the whole
sign-off runs of release 1.2 and run 15g are given in the following table.
Power and leakage include the spares; figures through an SRAM are
estimates.

=======================================  =========  =========  =========  =========
Figure                                   Lane 1.2   Lane 15g   Cluster    Cluster
                                                               1.2        15g
=======================================  =========  =========  =========  =========
spare groups                             0          31         0          43
spare cells                              0          465        0          645
placed cells                             21,017     21,549     29,647     29,868
placed cells without spares              21,017     21,084     29,647     29,223
farthest cell from a group (um)          n/a        20.3       n/a        24.1
cell area (um^2)                         3,808.8    3,866.3    4,799.4    4,695.4
leakage, power corner (mW)               0.547      0.548      0.322      0.316
total power on the workload (mW)         42.63      42.69      198.35     198.45
setup slack, SS (ps)                     +94.6      +93.5      +38.7      +53.3
hold slack (ps)                          +3.7       +3.4       +6.0       +6.5
hold buffers                             340        451        1,330      977
SLVT share                               0.8%       0.9%       8.5%       4.6%
static drop, worst rail                  0.50%      0.57%      1.64%      1.64%
=======================================  =========  =========  =========  =========

Over the chip the hold buffers are 4 x 451 + 977 = 2,781 (release 1.2:
2,690), 2.1% of the lane's placed cells, against 7% and 10,000. The lane's
scan-hop buffers rose from 117 to 282 although the hops between clock nets
fell from 640 to 605. Read from the final netlists, no hop within one leaf
needs a buffer in either layout, and the buffered hops between leaves rose
from 116 of 640 to 281 of 605, so the leaves of the rebuilt tree part
higher or lie further apart in time. Nine of the lane's buffers touch a
spare flop's hop. The tree's own figures barely moved (latency 202.8 to
215.4 ps at SS against 206.3 to 218.3 ps), its SRAM taps changed with the
fixed groups in place (leads of 16.5 to 41.6 ps, nine SRAM input buffers),
and the cause of the rise between leaves was not found.

The floorplan check passes at both levels, its utilization read from the
floorplan before the spares (45.96% in the lane), and the placement check's
``check_setup`` reports no unconstrained endpoint with the spare flops' D
pins on tie cells. Both configurations ran whole with ``--record``:

::

    SIGNOFF PASS lane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first cluster run stopped on ``gds/cells: 38448 cells differ between the
GDS and the database``, because only the cluster's database had been
rebuilt; it passed once ``make fast`` had written the GDS again.

6 ECO 3
=======

ECO 3 ran on run 15g's final layouts (``make eco3``). The patched RTL was
synthesized at each level once as the reference and once with the spare
kinds alone, and the patch script mapped the second onto free spares
nearest to the pins they connect. The lane used 18 spares in the first run:
each bank's drop gate took an inverter and a NAND2 (bank 0 from its own
drop-test group, bank 1 from the grid group beside its drop register), the
DROP_OFF register took the flop of group g03 beside the register block, with
its reset and write multiplexer, and the ring node's reply bits 0 and 8 took
the rest. The kept ``base_rdata`` net left bit 0's change to one XOR2. The
cluster used 5 spares in its ring node and register block groups. The
longest wire from a spare to a pin was 48.8 um in the lane (the DROP_OFF
register to bank 0's gate) and 9.6 um at the cluster.

The first whole sign-off of ``lane_fast-eco3`` failed one check:

::

    fail fanout/func/SS: 1 pins over; worst rebuffer989/Y 34 (at most 32)

The ring node's write-enable net, reused by the patch, already drove 32
loads, and two new gates took it to 34. The ECO stage now moves the new
loads of a net past the fanout limit, and the base load nearest, onto the
nearest free spare buffer (``spare_ring_buf``), in metal only. The lane then
uses 19 spares.

The changed paths at both corners, from the stage's report (flow's
extraction), are given in the following table, in ps.

============================  ===============  ===============
Path                          Grade            ECO 3
                              setup, hold      setup, hold
============================  ===============  ===============
lane, bank 0 drop register    +125.2, +40.1    +85.1, +52.4
lane, bank 1 drop register    +130.6, +42.0    +98.3, +52.6
lane, reply bit 0             +386.9, +35.4    +353.1, +37.1
lane, reply bit 8             +480.2, +37.0    +348.3, +44.3
cluster, reply bit 0          +550.0, +36.9    +396.0, +53.8
cluster, reply bit 1          +578.2, +34.7    +395.5, +50.2
============================  ===============  ===============

The drop path loses 32 to 40 ps, within the 50 ps that section 18.9.7 of
the specification budgets, and the lowest hold of a changed net is
+23.4 ps. The router reported no violation and no antenna at either level.

Both ECO 3 configurations ran whole with ``--record``:

::

    SIGNOFF PASS lane_fast-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_fast-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check kept base layers, pins, pin order, outline and clock
tree with no change, and the goals of zero cells added, removed, moved and
resized passed at both levels. Sign-off counted 60 nets rerouted in the
lane and 13 at the cluster. The lane's figures equal the grade's
but for hold (+3.1 ps against +3.4 ps). The ECO 3 bench adds a no-drop rate
with DROP_OFF set, 0.973 lines per cycle. The project's own checks pass on
the ECO 3 netlists: equivalence with the patched RTL at both levels (no
register hints, registers free), scan shift through all chains, the reset
check, the flat check (setup +43.0 ps at SS, hold +6.2 ps at FF, port paths
+43.0 and +9.9 ps) and hold causes (451 and 977, as the grade).

7 Not done
==========

The release run of release 1.3, a clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` of both 1.0 revisions, the grade and its ECO 3
revision beside the locked files, was not run in this session; release 1.3
is not declared. The lanes' clock balance misses its target of 5 ps for
lanes 1 to 3 (section 3). The lane's rise in scan-hop hold buffers was not
analysed. A DROP_OFF write during a search is not tested. The cluster's
early sign-off of the ECO 3 revision is not in CI, because its synthesis
needs the routed lane.
