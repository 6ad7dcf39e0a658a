==============================================================================
Sabik-VSE cluster integration notes
==============================================================================

.. integration.rst: what chip integration needs to place and join a cluster

1 Block
=======

A Sabik-VSE cluster is a hardened ASAP7 block of one memory channel. It scans
resident int8 vector blocks against up to 16 queries and returns the 16 best
scores of each. The accelerator carries 16 copies, one per channel. Two
revisions are delivered, the base and the eco revision (the base with the
margin register and the all-dropped flag). Both have the same outline, pins,
power grid and clock tree, so one floorplan of the chip serves either.

The hand-off views of each level and revision are built by ``make handoff``
into ``build/handoff/REVISION/LEVEL``, as listed in the following table.

================  ==========================================================
View              Files
================  ==========================================================
layout            ``TOP.gds``, with the lanes merged into the cluster's
abstract          ``TOP.lef``
timing            ``TOP_ss.lib``, ``TOP_tt.lib``, ``TOP_ff.lib``
netlist           ``TOP.v``, the final netlist
parasitics        ``TOP_ss.spef``, ``TOP_tt.spef``, ``TOP_ff.spef``
constraints       ``TOP_func.sdc``, ``TOP_shift.sdc`` and ``common.sdc``
timing reports    ``final_timing.txt`` of the layout flow
================  ==========================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. Every timing view that involves an SRAM rests on
the SRAMs' typical-only Liberty with a 10% derate, so its figures are
estimates at the slow and fast corners.

2 Placement
===========

The cluster's die is an L: the bounding box is 365.04 x 422.28 um, and the
northeast quarter from x = 182.466 um and y = 211.14 um is cut out for the
channel's memory controller (Sabik-VSE cluster specification, section 13.3).
The die is the polygon through (0, 0), (365.04, 0), (365.04, 211.14),
(182.466, 211.14), (182.466, 422.28) and (0, 422.28) um. The LEF abstract
gives the bounding box as its size and obstructs only the L, as two
rectangles on each layer, because the abstract writer covers the whole
bounding box and the hand-off target cuts its obstructions back to the die.
The memory controller may therefore be placed in the notch and routed over
it on any layer.

The cluster may be placed in any orientation that keeps its rows horizontal
(R0, MX, MY or R180), with its origin on the chip's site grid (0.054 um) and
row grid (0.27 um). The four lanes inside it are not separate chip-level
instances.

3 Pins
======

Every signal pin lies on one edge, as the following table shows (Sabik-VSE
cluster interfaces, section 2, for the ports).

=========================  =====  =====  =========================================
Edge                       Layer  Pins   Ports
=========================  =====  =====  =========================================
south edge of the notch    M5     134    fill control and ``fill_tdata[127:0]``
west edge of the notch     M4     128    ``fill_tdata[255:128]``
west                       M4     199    query and result streams
south                      M5     119    ring, clocks, resets and scan
=========================  =====  =====  =========================================

The fill pins face the memory controller across the notch, and the query and
result pins face the dispatcher. The ring pins on the south edge are meant to
be chained from cluster to cluster along the channel row. Every output is
driven by a buffer.

4 Supply
========

The cluster uses M1 to M7 for signals and M8 and M9 for supply only. The
supply pins are the M9 straps, 4 um wide, of VDD and VSS. The block is meant to
be fed from micro-bumps above it: VDD bumps on every second VDD strap (39.96
um apart) in rows 43.2 um apart, and each VSS bump on the VSS strap next east
of a VDD bump's strap, half a row higher, each bump pad 16 um across
(Sabik-VSE cluster specification, section 14). The chip's bump map must put a
bump of each net over the block at that density or denser.

The static drop limit of 3% per rail is shared out: 2.0% for the cluster from
its bumps to its cells and the lane pins, and 1.0% for each lane. With the
bump array above and 5 mW per SRAM (estimate), sign-off gave 1.17% (VDD) and
1.53% (VSS) at the cluster and 0.34% in a lane (run 07). The bump and the
package and the chip's grid above M9 are not in these figures, so the chip
has the remainder of the 3% less what the block uses, about 1.1% on VSS,
for everything above the M9 straps.

5 Clocks
========

The block has two functional clocks, ``clk`` at 1.0 GHz and ``ring_clk`` at
200 MHz, asynchronous to each other, and in shift mode both run at 100 MHz
from the same source. The insertion delay inside the block, from the clock
pin to the registers, is given in the following table (run 07, base; the
eco revision keeps the base's tree).

============  =========  =========  =========
Clock         SS (ps)    TT (ps)    FF (ps)
============  =========  =========  =========
``clk``       524        381        300
``ring_clk``  364        265        208
============  =========  =========  =========

The registers at the ports see their clock within 14.9 ps of their mean
arrival. The port budgets count from that mean arrival, about 524 ps after
the edge at the ``clk`` pin at SS. The chip's clock tree must therefore deliver
``clk`` to the pin that much earlier than to its own registers at the other
end of each stream, or the difference must come out of the external budget.
The constraints express this with the sign-off command's ``at_mean_arrival``
helper, which the chip's own constraints replace by the insertion delay
above.
The external delays that the block was
signed off with are 0.35 ns on the fill port, 0.55 ns on the query port,
0.50 ns on the result port and 2.0 ns on the ring (Sabik-VSE cluster
specification, section 9).

6 Reset
=======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are asserted asynchronously and released through synchronizers inside the
block, and both clocks must run while either reset is asserted. At power-up
both resets must be asserted together for at least 6 ``ring_clk`` cycles,
because the reset handshake of the ring nodes starts from a known state only
if they overlap. After that either may be asserted alone, with the outcomes of
Sabik-VSE cluster interfaces, section 7.2. The chip must not offer a ring
request until the third ``ring_clk`` edge after ``ring_rst_n`` rises. After
resets of both domains that overlap, or where one begins within 10
``ring_clk`` cycles after the other's release, power-up included, a request
sent up to 10 ``ring_clk`` cycles after the later release may get kind 3 and
is not done, and a later request is served.

7 Scan
======

The block has 40 scan chains, ``scan_in[39:0]`` to ``scan_out[39:0]``, with
``scan_en`` shared by both levels. Chains 0 to 35 pass one lane chain and then
the top's own flops, chain 36 holds every ``ring_clk`` flop and chains 37 to
39 only the top's flops. No chain is longer than 1,000 flops, and each chain
inverts at every flop, because the scan flop has only an inverted output, so
the parity of each chain must be applied by the test program. Shift mode runs
both clocks at 100 MHz with ``scan_en`` at 1. ``scan_en`` must be 0 in
functional mode, and the block has no test-mode pin.

8 Register ring
===============

The ring is a daisy chain of 16-bit words on ``ring_clk``. It enters at
``ring_in_data`` and ``ring_in_valid``, passes the cluster's node and the four
lanes' nodes, and leaves at ``ring_out_data`` and ``ring_out_valid``. The
ring of several clusters is formed by joining each cluster's output to the
next one's input. The host may have only one request outstanding on the
whole ring, and sends the next only after the reply has left the last node.
Requests and replies are described in Sabik-VSE cluster interfaces, section 6.

9 Margin and flag registers
===========================

The eco revision gives every lane two registers that the base leaves free at
the same addresses, as the following table shows (Sabik-VSE cluster
interfaces, section 6.4).

=======  ======  ====  ================================================
Address  Name    Type  Use
=======  ======  ====  ================================================
0x06     MARGIN  RW    drop-test margin M for planes 5 to 0, reset 0
0x07     FLAG    RC    1 once a block ended with every line dropped after
                       its sign plane; any write clears it
=======  ======  ====  ================================================

With MARGIN at 0 the eco revision behaves exactly as the base. Software
should write MARGIN in every lane between searches, because a write during a
scan applies from the next plane on. The base reads 0 at both addresses and
ignores writes, so software can tell the revisions apart by writing MARGIN
and reading it back.

10 The 1.1 GHz grade
====================

The 1.1 GHz grade is the eco revision's function, with its margin and flag
registers, implemented from synthesis with ``clk`` at 0.909 ns (Sabik-VSE
cluster specification, section 18). Its hand-off views are built by ``make
handoff`` into ``build/handoff/fast/LEVEL``, with the same files as the
release's and, beside the mode constraints, the files that they read. The
grade was released in release 1.1 (run 12, commit 896b48f), and its layout
stays buildable from that commit. The recovered layout of section 18.8,
with far fewer hold buffers, is signed off at both levels (run 13) and was
released in release 1.2 (run 14, commit 3b6cd17, whose release run repeated
run 13's figures), and its layout stays buildable from that commit. The
grade of release 1.3 (run 16, commit 55de1c9) carries spare cells and
balances the lanes' registers with the cluster's own (section 11). The
figures below are run 15's, which run 16 repeated on byte-identical
layouts, with release 1.2's in brackets.

The grade keeps the 1.0 floorplan's structure and pin order, and its outline
follows from its own netlist, so it is a little larger, as the following
table shows. A chip floorplan made for release 1.0 must leave this much more
room for it.

=================================  ======================  ======================
Figure                             Release 1.0             1.1 GHz grade
=================================  ======================  ======================
lane die                           113.184 x 179.820 um    113.508 x 180.360 um
cluster bounding box               365.04 x 422.28 um      365.364 x 422.820 um
notch from                         x = 182.466 um,         x = 182.682 um
                                   y = 211.14 um           (182.628 um in
                                                           release 1.1),
                                                           y = 211.41 um
channels between lanes             6.696 um                6.372 um
=================================  ======================  ======================

Timing at the ports is as at 1.0 GHz, with the same external delays in ns
(0.35 ns fill, 0.55 ns query, 0.50 ns result, 2.0 ns ring), so the block
uses 91 ps less of each core port's period inside. The insertion delay of
``clk`` inside the block, which the chip's tree must allow for as in section
5, is given in the following table (run 15, sign-off's mean arrival at the
registers of the port paths; release 1.2 in brackets).

============  ==============  ==============  ==============
Clock         SS (ps)         TT (ps)         FF (ps)
============  ==============  ==============  ==============
``clk``       444 (496)       327 (377)       261 (310)
``ring_clk``  331 (391)       246 (292)       198 (237)
============  ==============  ==============  ==============

The registers of the port paths see their clock within 14.5 ps of that mean
at SS (release 1.2: 10.4 ps). Release 1.2 clocked the lanes' registers about
23 ps ahead of the cluster's own, which cost the top 311 hold buffers at the
lane pins and raised the insertion delay. Run 15 balances each lane on its
registers: read flat, the lanes' register means lie -8.7 to +2.2 ps from
the cluster's own at SS and +1.8 to +10.5 ps at FF, and the top needs no
hold buffer at a lane pin. A parent that places the lanes itself balances
them on the lane's register latency, 204.4 ps at SS and 128.0 ps at FF from
the clock pin (run 15, without a driving cell on the pin), not on the timing
view's clock tree paths, which run from the SRAM taps to the latest
register.

Inside the grade each SRAM's clock pin is scheduled ahead of the registers
that drive it, by 20 to 44 ps at FF, which the hold of its typical-only view
asks for. A lane's pins carry minimum delays, the hold budget between lane
and cluster: each input expects its earliest data 4 to 68 ps after the
lane's reference register's clock edge, and the score and core scan
outputs are held 17 ps past it (section 18.8.4 of the specification). The
lane's timing views carry the resulting hold requirement at each pin, so a
parent other than this cluster must meet it. The ring pins keep 0 ps.

Power at 1.1 GHz with every SRAM at 5.5 mW (estimate) is 198.45 mW for the
cluster with its lanes (release 1.2: 198.35 mW) and 42.69 mW in a lane
(42.63 mW). The leakage at sign-off's power corner is 0.316 mW at the
cluster's own cells and 0.548 mW in a lane, and the cell area 4,695.4 um^2
and 3,866.3 um^2 (release 1.2: 4,799.4 and 3,808.8 um^2), spare cells
included. The static drop is 1.26% (VDD) and 1.64% (VSS) at the cluster and
0.57% in a lane, inside the shares of 2.0% and 1.0%. The grade uses SLVT
cells where setup repair needed them: 0.9% of the lane's cells and 4.6% of
the cluster's own (release 1.2: 0.8% and 8.5%), against at most 25%.

11 Spare cells and ECO 3
========================

The grade of release 1.3 carries spare cells, so that a fault found after
tapeout can be fixed in the metal layers alone (Sabik-VSE cluster
specification, section 18.9). Each group holds three INVx1, two NAND2x1,
two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, an XNOR2x1, a BUFx4f, an
SDFHx1 and its own TIEHI and TIELO cells, all LVT. The counts and the reach
of the groups on the final layouts of run 15 are given in the following
table.

=========================================  ==========  ==========
Figure                                     Lane        Cluster
=========================================  ==========  ==========
groups on the grid                         26          39
groups beside control units                5           4
spare cells                                465         645
spare area (um^2)                          52.4        72.7
farthest standard cell from a group (um)   20.3        24.1
=========================================  ==========  ==========

``make spare-inventory`` writes each level's inventory from its final DEF
(``reports/spare_inventory.txt``): every spare by group, kind, place, clock
and state, the farthest standard cell from a free spare of each kind, and
each control unit's distance to its group. It is the input of a later
change.

A metal-only change takes these steps. The RTL patch is synthesized twice,
once as the reference for the equivalence proof and once with the spare
kinds alone. The patch script compares the second netlist with the routed
one, reuses every net that is functionally equal to one of the new
netlist, and maps each remaining gate and new register onto the nearest
free spare of its kind, in fan-in order. A used spare leaves its tie nets
and takes its functional nets. A used spare flop keeps its clock leaf and
its place in its chain, so the tree and the chains stay as they are, and
its synchronous reset is built from gates. Only the changed nets are
routed again, and no base cell, filler or clock tree cell changes, which
the ``frozen`` check of the change's configuration proves with the base
layers kept. The groups beside the ring nodes hold a ``ring_clk`` flop for
a change on the ring side.

ECO 3 is the first such change. It adds DROP_OFF, bit 8 of each lane's
MARGIN register, which turns that lane's drop test off, and changes the
identifiers to 0x5A11 (lane) and 0x5A02 (cluster), as Sabik-VSE cluster
interfaces, section 6.4, gives. Software must write reserved register bits
as 0 on every revision, because a later revision can give a reserved bit a
function. The change keeps every figure of the grade given in section 10,
and the lane's hold at sign-off reads +3.1 ps (run 15). The ECO 3 revision
is released in release 1.3 with the grade (run 16). After it, 384 gates
and flops of the lane's spares and 554 of the cluster's stay free, ties
aside.

12 ECO 4 and the erratum of ECO 3
=================================

12.1 Erratum of the ECO 3 revision
----------------------------------

On the ECO 3 revision (lane ID 0x5A11, cluster ID 0x5A02), a ring write that
clears DROP_OFF during a search can let the drop tests of the next two core
cycles in each bank drop against the margin that the lane held while
DROP_OFF was 1. A line can then be missing from the list although it scores
above the bound that Sabik-VSE cluster specification, section 18.9.5, gives
(section 18.10.1 there). The workaround is to write DROP_OFF between
searches only, as software already does with MARGIN. A write between
searches meets no test in flight, and the revision then behaves as
specified.

12.2 ECO 4 revision
-------------------

ECO 4 is the second metal-only change of the grade, made on the ECO 3
revision's routed layout with the spares that ECO 3 left free. On it a
write that clears DROP_OFF holds the drop test off until the tests that
took their margin before the write have passed, so the bound holds for a
write at any time (Sabik-VSE cluster specification, section 18.10). Its
identifiers read 0x5A12 (lane) and 0x5A03 (cluster). The register map, the
pins, the outline, the clock tree and the power grid are those of the ECO 3
revision and of the grade, and the lane's views keep the grade's LEF.

The ECO 4 revision keeps the grade's timing at the boundary: setup +93.5 ps
in the lane and +53.3 ps at the cluster at SS, hold +3.3 ps and +6.5 ps at
the worst corner (run 18). It used 16 spares in each lane and none at the
cluster, so 368 of the lane's spares and 554 of the cluster's stay free,
ties aside, for a later change. ``make handoff`` writes its views into
``build/handoff/fast_eco4``, with the lane's LEF equal to the grade's. The
ECO 4 revision is released in release 1.4 with the earlier revisions (run
19, commit 4d7fa0a), whose release run repeated run 18's figures.
