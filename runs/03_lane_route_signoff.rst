=========================================
Run 03: lane routed, first whole sign-off
=========================================

1 Purpose
=========

The lane was taken through clock tree, timing repair, routing, filler and
GDS, and the whole sign-off was run on it to learn every class of failure.

2 Figures
=========

The following figures are sign-off's, from parasitics it extracted itself.
Paths through the SRAMs are estimates (typical-only views).

=========================  ==================
Figure                     Lane
=========================  ==================
setup slack, worst mode    +72.7 ps
hold slack, worst corner   +5.5 ps
synthesized cells          16,782
placed cells               24,270
cell area                  4,155.6 um2
core area                  19,725 um2
wire length                227,670 um
global route overflow      2 tracks on 2 edges
=========================  ==================

3 Sign-off result
=================

Eighteen checks passed, among them slack (42 items in both modes at both
corners), clocks, electrical, sdc, constrained, exceptions, equiv, rtl,
structure, routing, placement, grid and macros. The failures, with their
causes:

- bench, coverage, mutants, gatesim, power and ir: the bench did not build
  (``Reference to 'bench' before declaration``). The run started before the
  design description listed the bench's interface and test files.
- crossings: 515 crossings had no entry. The ring node's synchronizers, the
  two reset pins and the qualified request and reply registers are now listed.
- drc and lvs: ``gds/wires: 119248 wires, vias or pins of the database are
  missing from the GDS``. The GDS merge lost the routing. This is a fault of
  the flow's merge step.
- record: no row in runs/signoff.csv yet.

4 Not checked
=============

The bench-dependent checks and the deck checks did not judge this layout.
