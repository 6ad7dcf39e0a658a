==================================================
Run 06: chains behind the lanes, grid and drop
==================================================

1 Purpose
=========

Clear what run 04 and run 05 left open at the cluster (its grid's deck
markers, its equivalence with the lanes' scan pins, its static drop, which
had not been measured) and take both levels through a whole sign-off run
that passes, with the figures recorded in ``runs/signoff.csv``.

2 Changes
=========

Scan order. Cluster chain ``9 i + c`` now runs from its scan input through
chain ``c`` of lane ``i`` and then through the top's segment, and chain 36
through chain 9 of lanes 0 to 3 and then the top's ``ring_clk`` flops. The
lanes' scan inputs therefore stay on the cluster's scan ports, as the RTL
wires them, and only the top's scan outputs are rewired. Run 04's equiv and
rtl failures came from the lanes' scan inputs, which the old order rewired.

Grid, deck markers. Run 04's grid dropped from M9 to the lanes' M6 straps in
via stacks whose M7 landing took the M9 strap's width (``M7.W.2``, 500
markers) and whose V6 cuts stood 34 nm apart (``V6.S.1-2-3``, 5,771
markers). M7 straps of 0.544 um now carry the supply between M6 and M8, with
V6 cuts 0.17 um apart along M6 and 0.08 um across.

Grid, drop. The first drop run of the cluster failed. Each row below is a
``--only power,ir`` run of the sign-off command on the layout of that step;
figures are the worst drop of each net against the cluster's 2.0%.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step (sign-off out folder)
     - VDD
     - VSS
   * - M9 1.6 um fed at single points, M7 landings every 20 um of a net
       (cluster_pwr)
     - 3.62%
     - 7.59%
   * - M9 4 um, M8 2 um with each net every 21.6 um, 16 um bump pads, VSS
       bumps next east of VDD bumps (cluster_pwr2)
     - 2.53%
     - 2.86%
   * - M7 straps alternate nets every 4.995 um, landings every 9.99 um of a
       net (cluster_pwr3)
     - 1.66%
     - 2.03%
   * - M8 of each net every 10.8 um, nine V6 cuts a crossing (cluster_pwr4)
     - 1.17%
     - 1.53%

The first run's VSS worst lay at the result buffer on the west edge, whose
nearest VSS feed was 20 um east once the west-most strap was skipped, and
its VDD worst at the lanes. The analysis takes each lane's current into the
middle of each of its M6 pin straps, and the voltage files showed up to
12 mV along those straps between the middle and the nearest landing; closer
landings cut that part. With the same landings the lane's own drop went from
0.43% (VDD) and 0.78% (VSS) to 0.34% and 0.33% (runs lane_pwr and
lane_pwr2). Fed over every M6 pin, as before review finding DR-11, the lane
reads 0.22% on both nets (run lane_allpins, the lane's configuration with
its sources left out, not committed). Lane and cluster together drop at most
1.87% of the 3% per rail.

3 Figures
=========

The figures below are sign-off's whole runs (out folders lane and cluster).
Paths through the SRAMs rest on typical-only views, and power and drop rest
on the SRAMs' 5 mW, so those figures are estimates.

==========================  ================  ======================
Figure                      Lane              Cluster
==========================  ================  ======================
setup slack, SS             +73.9 ps          +61.2 ps
hold slack, FF              +7.9 ps           +12.9 ps
clock latency, SS           197 ps            449 ps
clock skew                  14.6 ps           21.3 ps
port skew                   6.1 ps            10.6 ps
clock slew                  40.9 ps           42.8 ps
placed cells                25,142            33,363 of its own
synthesized logic cells     16,666            21,586 of its own
die                         113.18 x 179.82   L in 365.04 x 422.28
wire length                 227,205 um        486,380 um
router violations           0                 0
deck violations             0                 0
static drop, VDD / VSS      0.34% / 0.33%     1.17% / 1.53%
power, workload at TT       38.9 mW           180.5 mW (lanes included)
line / branch coverage      100% / 99.4%      100% / 99.8%
mutants killed              90.0%             93.3%
==========================  ================  ======================

Flat timing across the hierarchy (``make flat-timing``, every lane copy with
its own parasitics): setup +62.1 ps at SS (+69.1 ps inside a lane), hold
+9.1 ps at FF inside a lane and +15.0 ps at the top; shift-mode hold +9.1 ps.
Scan shift through all 10 lane and 40 cluster chains of the final netlists
and the four-state reset check on the RTL and the final netlists pass
(``make scan-shift reset-check CHECK_STAGE=6_final``).

4 Sign-off result
=================

Both levels pass every check that applies: ``SIGNOFF PASS lane: 28 passed``
and ``SIGNOFF PASS cluster: 29 passed``. Not applicable at both: frozen (no
ECO yet), antenna (the kit has none), rebuilt (no committed views) and faults
(none listed); the lane's levels and goals have nothing to judge. The lane's
figures were written to ``runs/signoff.csv`` by its first passing run and
compared by its second (record: 23 of 23 within 2%); the cluster's run wrote
its figures. ``signoff/pending`` is empty.

Excerpts of the cluster's run::

    PASS  equiv        6 of 6 items passed, 331 s
    PASS  slack        42 of 42 items passed, 435 s
    PASS  crossings    8 of 8 items passed, 448 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  drc          3 of 3 items passed, 3347 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    drop/VDD: 1.1664 % (at most 2), 8.16 mV at u_result_writer.u_result_buffer.u_macro (9.44, 349.2)
    drop/VSS: 1.5314 % (at most 2), 10.7 mV at u_lane0 (122.58, 327.24)
    levels: vse_lane: build/signoff/lane/report.json says PASS

The deck ran on a sample of the windows (lane 44 of 216, cluster 319 of
1591), as the command draws them; the markers it found (15,235 and 136,067)
lie in rules that the stock blocks break too and are not judged.

5 Testbench additions
=====================

The whole runs above left 12 mutants alive (7 in the lane, 5 at the
cluster). Each was applied by hand to a copy of the RTL and studied
(Sabik-VSE cluster testbench, section 3). A pair-reuse search now ends the
``scales`` run and kills the lane mutant that releases memory pair 1 early.
A reset check bound inside the lanes killed a second one, but the sign-off
command's design check refused it (``bench/inside: 1 places where the bench
reaches inside the design``), as it did a thirteenth run (``bench/runs: 13
runs (at most 12)``), so both went and the search joined an existing run.
Seven survivors are argued to be equivalent and four stand as listed
weaknesses. Both levels' whole runs were repeated on the final testbench
(out folders lane and cluster) and pass, ``SIGNOFF PASS lane: 28 passed``
and ``SIGNOFF PASS cluster: 30 passed``, the record check of each now
comparing its figures with ``runs/signoff.csv``. Mutants killed: lane 27 of
30 (90.0%, was 86.7%), cluster 28 of 30 (93.3%).

6 RTL freeze
============

The RTL is frozen at commit 4b813f5, the last change to ``rtl/``, which
every result above was built from. From here an RTL change needs a reason
from a report, a review or a failing test. The outlines that follow from
the frozen netlists stand in the specification (Sabik-VSE cluster
specification, section 13.3).
