=============================================
Run 05: gate-level bench and flat timing
=============================================

1 Gate-level bench
==================

In run 04 every bench run failed on the cluster's synthesized and final
netlists, with the lanes simulated as their RTL::

    BENCH FAIL workload: 0 of 256 result beats after 60000 cycles,
    2826 fill and 0 query beats not taken

The same netlists passed a full search in the four-state reset check, so the
netlist itself was sound. In the sign-off simulation, logic that read only
the bench's input pins (the fill destination decode, after synthesis) was
evaluated once at time 0 and never again, so fill beats went to no lane. The
fill destination is now decoded behind the fill input register, as the ring
entry already was. A second fault showed only from a random start: the
reset synchronizers' flops, whose reset pin is low from time 0, saw no edge
on their clear, so the design ran unreset until the first clock edge and the
score port's assertion fired. Those flops now start cleared in simulation.

==========================  =============  ============
Gate-level runs passing     Before         After
==========================  =============  ============
cluster, 24 items           0              24
lane, 24 items              not built      24
==========================  =============  ============

The power and drop checks, which run the workload on the final netlist,
were not rerun after this fix.

2 Flat timing
=============

Both final netlists were linked with every lane copy's own parasitics
(``make flat-timing``). Figures in ps:

========  =======  ===============  ==========  ========
Session   Check    Inside a lane    Crossing    Top
========  =======  ===============  ==========  ========
func SS   setup    +69.1            +158.0      +86.7
func FF   hold     +9.1             +15.1       +15.0
shift FF  hold     +9.1             +15.1       +15.0
========  =======  ===============  ==========  ========

Hold inside a lane reads the same flat as alone (9.1 ps), so the 9 ps margin
kept in the lane covers it. The lanes' registers are clocked about 22 ps
before the cluster's at SS (latency 401 ps against 424 ps), which helps paths
into the cluster's hub and costs paths into the lanes. Port paths are reported
and not judged flat, because the mean clock reference then includes the
lanes' registers and lands 18 ps early; the cluster's own sign-off judges
them.
