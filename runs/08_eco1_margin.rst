===================================
Run 08: ECO 1, the drop-test margin
===================================

1 Purpose
=========

Apply ECO 1 (Sabik-VSE cluster specification, section 15.2) to the routed
base lane of run 07 as a scripted stage, within 1% of the lane's instances,
and give the cluster the changed lane's views.

2 Change
========

``eco/eco1_margin.patch`` adds M to the lane's register bank at 0x06 and
subtracts it from the bound in the weight stage of planes 5 to 0. The sum of
the accumulator and the remainder, and the read word of the base registers,
carry a keep attribute, so synthesis of the patched RTL builds them as in the
base and the patcher (``scripts/eco_patch.py``) finds them equal to nets of
the routed lane by random simulation. ``flow/eco.tcl`` then applies the
edits with every start cell locked, joins the 8 new flops to ungated clock
leaves and to chains 5 and 6, reroutes only the nets whose pins changed,
repairs only the new paths, and refills. ``make eco1 eco1-cluster`` runs it
in about 70 s at eight threads.

3 What failed on the way
========================

The subtraction as first written, ``bound_sum - margin_term``, was
synthesized with the borrow rippling through sixteen OR gates of the upper
bits, after the last bit of the base's adder. The first routed ECO missed by
0.8 ps in the flow on ``bound_base_q[23]``:

::

     666.2  _28525_/SN (FAx1)              last bit of the base adder
     757.7  eco1_28836/CON (FAx1)          subtraction of the low byte
    1107.3  eco1_28908/Y (OR3x2)           tenth OR of the borrow ripple
    1150.0  bound_base_q[23]/D             slack -0.8 ps

The RTL now takes M from the low byte and clears the run of zeros above it
with one AND of the borrow, so the borrow no longer passes through the upper
bits, which come last. The same endpoint then kept +50.6 ps, and the patch
took 183 cells instead of 189.

Without the keep attribute the new synthesis built a three-operand adder
that matched nothing in the base, and the patch came to 312 to 323 cells,
over the limit of 251.

The first eco lane put two new flops on a clock leaf that already drove 32
loads, so sign-off's electrical check failed its fanout of 34. The stage now
passes over leaves at the constraints' limit of 32.

4 Result
========

The disturbance of ECO 1 against the base, as the frozen check of
``signoff/lane_eco1.toml`` and ``signoff/cluster_eco1.toml`` counts it, is
given in the following table.

===================  =======  =========
Figure               Lane     Cluster
===================  =======  =========
cells added          200      0
cells moved          0        0
cells resized        0        0
cells removed        33       0
nets rerouted        396      0
placed cells after   25,347   33,625
disturbance          0.789%   0%
===================  =======  =========

The 200 added cells are 183 from the patch (8 flops, the subtractor of each
bank, the write and read-back of M) and 17 buffers that repair put on the new
paths. The cluster's netlist and layout are the base's; its final
stage ran again with the new lane views, and its frozen check finds no
change.

Timing of the lane in the flow, before and after, is given in the following
table (flow extraction; sign-off figures of the eco revision are in run 10).

=====================================  ========  =========
Figure                                 Base      ECO 1
=====================================  ========  =========
worst setup at SS (ps)                 59.3      51.1
``bound_base_q`` worst setup (ps)      176.4     50.6
worst hold at FF (ps)                  9.1       8.1
=====================================  ========  =========

The margin path is now the lane's worst at SS. Hold lost up to 1 ps on start
paths captured on the leaves that took new flops, and stays positive.
