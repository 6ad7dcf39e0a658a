======================================
Run 01: trial synthesis and read banks
======================================

1 Purpose
=========

The first synthesis of each level at full size, with ``READ_BANKS`` = 2, was
used to choose the number of read banks per lane. The specification plans 2
and accepts 1 to 3, whichever comes nearest the estimates of 25,000 cells per
lane and 15,000 at the top.

2 Figures
=========

The counts below are mapped cells at the slow corner with LVT cells only,
before scan, clock tree and repair. The lane at 3 banks was not synthesized,
because the RTL does not draw that value. Its figure is the 2-bank count plus
the difference between the 2-bank and 1-bank counts.

=============  ============  ==========  ============  ================
Level          READ_BANKS 1  2           3 (derived)   Estimate
=============  ============  ==========  ============  ================
lane           11,757        16,828      about 22,000  25,000
cluster logic                21,030                    15,000
unique total                 37,858      above 43,000  40,000
=============  ============  ==========  ============  ================

The lane count of 16,828 is the flow's synthesis (registers kept for the
equivalence check). The 1-bank count is a trial synthesis of the same RTL with
the parameter at 1. The cluster's own logic is from a trial synthesis with the
lanes as timing views: its top-k unit alone is 10,255 cells, the loader 4,025
and the score hub 3,113.

3 Decision
==========

``READ_BANKS`` stays at 2. At 3 the lane would come nearer its estimate, but
the top-k unit would need two insertions per cycle (review finding DR-10),
and the cluster's own logic, already 40% above its estimate at 2 banks, would
move further away. The two levels' distances from their estimates are about
equal at 2 and at 3 (14,200 and 14,000 cells in sum), and the unique total is
within 6% of its estimate only at 2. The design stays off the estimates in
both levels, and neither its function nor its size was changed to meet them.

4 Not checked
=============

The 3-bank lane and the two-insertion top-k unit were not written, so their
counts are extrapolations. Placed and routed counts, which add scan, clock
tree, hold and repair cells, come in later runs.
