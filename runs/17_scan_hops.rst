==================================================
Run 17: hold of the grade lane's scan hops
==================================================

1 Purpose
=========

Find why the grade lane's scan-hop hold buffers rose from 117 in release
1.2 to 282 in run 15, a rise that run 15 narrowed to hops between clock
leaves without finding its cause. No layout was changed. The run reads the
clock tree databases of both builds as the tree's repair stage sees them.

2 How it ran
============

``make scan-hop-hold`` writes, for every scan input of the lane, the hold
slack at FF of its worst path on the tree stage's database, with placement
parasitics and the scan enable free, as the repair stage reads them before
it adds any hold buffer. It splits the slack into the data delay, the
spread between the capture clock's late and the launch clock's early
arrival, the reconvergence credit and the library hold time, and groups the
hops into those within a leaf, those between leaves and those from a port.
It ran on run 15's build and, with ``HOP_LANE`` set, on release 1.2's
release build of run 14. ``make scan-hop-hold-test`` showed once that the
summary fails on a table with an unreadable figure and an untimed scan
input (``tests/cases/scan_hop_garbled.sed``).

3 Results
=========

The medians of each group at FF are given in the following table, in ps.
"Under" counts the hops below the lane's 6 ps hold margin of repair.

===============  =========  ======  =====  ======  ======  ======  ======
Hops             Build      Count   Under  Slack   Clock   Credit  Data
                                                   spread          delay
===============  =========  ======  =====  ======  ======  ======  ======
within a leaf    1.2        5,031   0      21.8    19.8    -19.2   37.0
within a leaf    run 15     5,095   0      21.6    22.7    -22.3   36.7
between leaves   1.2        648     95     10.0    19.7    -9.5    36.8
between leaves   run 15     615     266    6.9     22.9    -7.0    36.9
from a port      1.2        10      1      13.1    133.6   0.0     163.0
from a port      run 15     10      1      9.7     144.7   0.0     170.8
===============  =========  ======  =====  ======  ======  ======  ======

The data delay and the hold time did not change. In the rebuilt tree the
clocks of a hop spread about 3 ps more, because the tree is longer (the
capture clock's late arrival at a hop between leaves has a median of 152.0
ps against 137.6 ps) and the 5% derates act on its whole length. Within a
leaf the reconvergence credit takes the spread back. Between leaves the
two clock paths part nearer the root, so the credit fell from 9.5 to 7.0
ps while the spread rose. The median hold of a hop between leaves therefore
fell from 10.0 to 6.9 ps, and 266 of 615 hops sat under the margin against
95 of 648. The tree stage's repair logs agree: it found 507 endpoints under
the margin and added 429 hold buffers, against 355 and 283 in release 1.2.
The rise of 171 hops under the margin covers the rise of 152 endpoints.

The tree builder's clustering around the fixed spare groups is the likely
reason for the longer tree and its earlier partings, but it was not shown
by a run that removes the groups. Two remedies are left for a later job: a
scan order that keeps more hops within a leaf, and a tree with a longer
shared trunk. At 451 hold buffers, 2.1% of the lane's placed cells, the
lane stays well inside its 7% bound.

4 Not done
==========

The analysis read the tree stage at FF alone. The hold repair of the later
stages (global and detailed route: 17 and 51 buffers in release 1.2, 6 and
14 in run 15) and the SS corner were not split by hop. No layout was run to test either remedy.
