======================================
Run 02: first placement of both levels
======================================

1 Purpose
=========

Both levels were taken from the full-size RTL through detailed placement on
the designed floorplans, with scan flops swapped in after the floorplan and
the chains stitched by placement, to judge timing and the floorplans before
clock trees and routing.

2 Figures
=========

Timing is at SS with 5% OCV, the specification's uncertainty and ideal
clocks, with wires estimated from placement. Paths through the SRAMs rest on
their typical-only views and are estimates.

===================  ======================  ==========================
Figure               Lane                    Cluster
===================  ======================  ==========================
clk WNS, TNS         +103.3 ps, 0            +106.7 ps, 0
ring_clk WNS         +1557 ps                +2324 ps
placed cells         20,428                  28,491 (lanes as blocks)
cell area            3,736 um2               4,628 um2
outline              113.184 x 179.820 um    L in 365.04 x 422.28 um
utilization          45.99% at floorplan     77.5% (lanes count as macros)
SLVT share           0%                      0%
===================  ======================  ==========================

The worst lane path runs through the plane-product tree into the bound
register of bank 1 (``plane_select_q`` to ``bound_q[23]``, 26 cells, 840 ps
of 970 ps). The worst cluster path is the top-k insertion
(``u_topk.list_id`` to ``u_topk.entry_id``).

3 Findings
==========

One earlier cluster placement missed by 9.5 ps on ``fill_tdest[1]`` into the
fill distributor's closing logic: the input uses its 350 ps budget and then
passed about 12 logic levels. The distributor now decodes the fill port
behind an input register, and the path met in the run above.

The router accepted the L as a polygonal die, so the notch quarter needed no
blockage. A trial global route on the L left 6 grid edges over capacity.

The lane leaves the top fifth of its core between the north SRAMs nearly
empty, because the logic is drawn toward the south-edge pins. Density near
the drop test and the ring node was 41.5% at most, under the 60% kept for
later changes.

4 Not checked
=============

No clock tree, no hold analysis at FF and no routing were part of this run.
