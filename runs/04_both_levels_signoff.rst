===================================================
Run 04: both levels to GDS, whole sign-off of each
===================================================

1 Purpose
=========

Both levels were rebuilt from the RTL after the bench passed, through clock
tree, repair, routing, filler and GDS, with the lane's views taken from the
routed lane, and the whole sign-off was run on each level to list every
class of failure.

2 Changes that led here
=======================

The lane's first detailed route left 2 violations where SRAM 1's lowest pin
sits 48 nm above its edge against SRAM 0's blockage. A 0.48 um gap between
the stacked SRAMs cleared them. The cluster's first global route overflowed
on 103 edges, 98 of them on M7 over lane 1, because all 120 south pins sat at
a 0.192 um pitch under it. South pins at 1.92 um, notch pins inset by 96 nm,
a 3.24 um halo on each lane's pin side and a layer adjustment of 0.10 took it
to 0 edges. Sign-off's extraction read hold up to 14 ps worse than the flow's
on the cluster and 5 ps on the lane, so the hold margins are 15 ps and 9 ps.

3 Figures
=========

The figures below are sign-off's (runs lane_full2 and cluster_full1).
Paths through the SRAMs rest on typical-only views and are estimates.

==========================  ================  ======================
Figure                      Lane              Cluster
==========================  ================  ======================
setup slack, SS             +73.9 ps          +78.7 ps
hold slack, FF              +7.9 ps           +6.7 ps
clock latency, SS           197 ps            442 ps
clock skew                  14.6 ps           26.2 ps
port skew                   6.1 ps            12.7 ps
clock slew                  40.9 ps           41.7 ps
placed cells                25,142            33,073 of its own
synthesized logic cells     16,666            21,426 of its own
die                         113.18 x 179.82   L in 365.04 x 422.28
wire length                 227,205 um        484,310 um
router violations           0                 0
deck violations             0                 6,271
==========================  ================  ======================

4 Sign-off result
=================

The lane passed 21 checks, among them slack, clocks, electrical, sdc,
crossings, equiv, rtl, structure, routing, drc and lvs. Its bench-dependent
checks did not run, because the lane's configuration lacked the models of
the cluster's memories, which its bench instantiates. That entry is now
added.

The cluster passed 20 checks, among them bench, coverage, mutants, slack,
clocks, electrical, sdc, routing and lvs. It failed these:

- gatesim, power and ir: every bench run fails on the synthesized and the
  final netlist (``BENCH FAIL workload: 0 of 256 result beats after 60000
  cycles, 2826 fill and 0 query beats not taken``). The cause is under
  study.
- drc: ``M7.W.2`` (500 markers, maximum M7 width 640 nm) and ``V6.S.1-2-3``
  (5,771 markers, V6 spacing 45 nm) in the grid's M6 to M7 via arrays. The
  grid needs a wider cut pitch and narrower M7 straps there.
- equiv and rtl: the lanes' scan inputs differ from the synthesized
  netlist, as scan insertion rewires them. They are now listed as inserted.
- structure: the reserved result bits and the unused TLAST inputs, and
  crossings: the raw reset pins into the lanes. All are now listed with
  their reasons.
- levels: the lane's run did not pass.
- record: no row in the run figures yet.

5 Not checked
=============

The static drop was not measured at either level, because the power
analysis needs the bench to pass on the final netlist.
