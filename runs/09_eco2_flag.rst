=====================================
Run 09: ECO 2, the all-dropped flag
=====================================

1 Purpose
=========

Apply ECO 2 (Sabik-VSE cluster specification, section 15.3) to the lane of
run 08 as a scripted stage, within 1% of its instances.

2 Change
========

``eco/eco2_flag.patch`` adds, per bank, a pass-admitted and a line-survived
flop for each slot, an event flop at the end-of-pass marker in the read
scheduler, and the flag at 0x07 in the register bank, with an assertion that
no event is lost to a clearing write of the same cycle. The same stage as run
08 applies it: ``make eco2 eco2-cluster``, about 70 s.

3 Result
========

The disturbance of ECO 2 against ECO 1, as the frozen check of
``signoff/lane_eco.toml`` and ``signoff/cluster_eco.toml`` counts it, is
given in the following table.

===================  =======  =========
Figure               Lane     Cluster
===================  =======  =========
cells added          49       0
cells moved          0        0
cells resized        0        0
cells removed        3        0
placed cells after   25,393   33,625
disturbance          0.19%    0%
===================  =======  =========

The 49 added cells are 46 from the patch (10 flops) and 3 hold buffers. The
new flops sit on eight clock leaves, two at most a leaf and none beyond 32
loads, and on chains 2, 5 and 6; the longest lane chain now holds 632 flops.
In the flow the lane keeps +51.1 ps of setup at SS, as after ECO 1, and
+7.8 ps of hold at FF.

No step of this change failed once the stage of run 08 was in place.
