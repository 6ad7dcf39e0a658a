=====================================================
Run 18: ECO 4 on the ECO 3 revision, at both levels
=====================================================

1 Purpose
=========

Fix the fault VF-1 of the ECO 3 revision in the metal layers alone, as ECO 4
(specification section 18.10), on the ECO 3 revision's routed layouts at
both levels, and sign the ECO 4 revision off with its own tests. The ECO 3
revision, the grade and the 1.0 revisions stay as released. Every run below
was made in the build of release 1.3's sources (run 15's build, which run 16
repeated byte for byte), on sources of commit 2e7bc53 unless named.

2 Method brought up
===================

The ECO 3 rules became a template (``spare_eco.mk``) that builds ECO 3 on
the grade and ECO 4 on ECO 3. The patch script reads the registers that an
earlier patch put on spare flops, so that DROP_OFF's flop, used by ECO 3, is
DROP_OFF's register in ECO 4's start netlist and not a spare. The spare
inventory names the change that used each spare.

ECO 3 was rebuilt through the template after each step of this work. Its
netlists, DEFs, GDS, SPEF and lane views stayed byte-identical to release
1.3's release build (run 16), by SHA-256.

The first runs of the ECO 4 stage, at 10:45 and 10:47 UTC, were made
while the make rules were brought up and before the specification's
section 18.10 was committed (10:50 UTC), and so was the first reading of
the lane's physical sign-off checks, whose failure section 4 gives. They
gave the spare choice that the specification quotes, which rests on the
patch script's reading of ECO 3's inventory alone. Every other run recorded
below was made after that commit, and the final layouts were made again
from the committed sources.

3 Patch and spares
==================

The patch script compared ECO 4's synthesis to the spare kinds with ECO 3's
final netlist:

::

    lane:    eco_patch: 4 registers changed, 2 added, 0 macro pins; 14 spares used, 11 nets reused, longest wire 62.29 um
    cluster: eco_patch: 1 registers changed, 0 added, 0 macro pins; 0 spares used, 1 nets reused, longest wire 0.00 um

In the lane the two copies took the flops of ``spare_g02`` and
``spare_regs``, and each bank's drop register a new NAND2 and inverter
(``spare_g06`` for bank 0, ``spare_drop0`` for bank 1), within 15 um of its
D pin. ECO 3's gates whose function the patch replaced stay in place without
a load (four nets, among them ECO 3's drop gate outputs). At the cluster the
identifier's bit 0 took back the base netlist's net that carries 1, so no
spare was used there.

4 Slew of a reused net
======================

The first whole stage passed its own timing report, but the sign-off
command's physical checks of the lane (``--only logic,layout,decks,timing``)
failed its electrical check:

::

    FAIL  electrical   17 of 19 items passed, 66 s
            fail slew/func/SS: 6 pins over; worst spare_g06_oai22/A2 0.2088 ns (at most 0.2), spare_g04_oai22/A2 0.208 ns (at most 0.2)

All six pins were the loads of ``_05625_``, the inverted output of the ring
node's valid register (an SDFHx1 on ``clk``). The patch put the OAI22 of
``spare_g06``, which forms the identifier's bit 1, 62.3 um away on that net,
and the added branch took the x1 flop's slew from under the limit to
208.6 ps. A better route cannot remove that wire, and no nearer OAI22 was
free (each group holds one, and those of ``spare_ring``, ``spare_regs`` and
``spare_g04`` were used by ECO 3).

The stage was split in two. The second reads the routed change's extraction
and, where a changed net has a pin over the limit, gives the change's own
loads a free spare buffer beside the driver and routes the two nets again.
It took ``spare_regs_buf`` for the OAI22's input, and the net then read
144.1 ps. With no net over the limit the second stage writes the routed
views unchanged, which kept ECO 3 byte-identical. The slowest changed net
of ECO 4 is now DROP_OFF's flop output at 194.9 ps, which ECO 3 gave it.

5 Timing
========

The changed paths at both corners, from the stage's report (flow's
extraction), are given in the following table, in ps.

============================  ===============  ===============  =========
Path                          ECO 3            ECO 4            Floor
                              setup, hold      setup, hold      (setup)
============================  ===============  ===============  =========
lane, bank 0 drop register    +85.1, +52.4     +80.9, +55.5     +75.1
lane, bank 1 drop register    +98.3, +52.6     +96.9, +53.9     +88.3
lane, first copy's D          n/a              +644.1, +33.3
lane, second copy's D         n/a              +677.5, +25.1
lane, reply bit 0             +353.5, +36.9    +371.7, +42.0
lane, reply bit 1             n/a              +277.9, +62.3
============================  ===============  ===============  =========

The drop registers keep their floors of section 18.10.5, and the copies'
hold at FF needs no spare delay. Both modes pass at both corners at both
levels. The router reported no violation and no antenna.

6 Sign-off
==========

Both ECO 4 configurations ran whole with ``--record`` (not with the release
bars, which the release run applies):

::

    SIGNOFF PASS lane_fast-eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_fast-eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check kept base layers, pins, pin order, outline and clock
tree against ECO 3's final layout, and at the cluster the layers V7, M8, V8
and M9 (9 of 9 items), and the goals of zero cells added, removed, moved and
resized passed at both levels. The figures are given in the following
table.

==============================  ================  ================
Figure                          Lane              Cluster
==============================  ================  ================
setup slack at SS (ps)          +93.5             +53.3
hold slack, worst corner (ps)   +3.3 (TT)         +6.5 (FF)
nets rerouted (sign-off)        45                2
spares used by ECO 4            16                0
mutants caught                  27 of 30, 17      28 of 30, 18
                                of 20             of 20
==============================  ================  ================

The lane's figures equal ECO 3's but for hold (+3.3 ps against +3.1 ps) and
the nets rerouted. The stage counts 41 nets whose pins it changed, and the
sign-off command 45 whose wires differ from the start.

7 Own checks
============

The project's checks on the ECO 4 final netlists:

- scan shift: 10 lane chains (5,720 flops) and 40 cluster chains (29,366
  flops) pass, the chains of ECO 3;
- four-state reset check: passes on the RTL and the netlists, with the
  cluster identifier 0x5A03 read from the revision's RTL;
- equivalence of both levels with the patched RTL: proved. Without names
  on the used spare flops the search found no pairing of the lane (no proof,
  exit 2), because DROP_OFF's register and its two copies look alike. The
  proof now reads a copy of the netlist whose used spare flops carry their
  registers' names from the patch reports, and ECO 3's levels prove the
  same way;
- flat timing: setup +43.0 ps at SS, hold +6.2 ps at FF, as ECO 3;
- Vt mix: SLVT 0.9% in the lane and 4.6% at the cluster;
- hold causes: 451 and 977 hold buffers, as ECO 3;
- spare inventory: 368 free in the lane (19 used by ECO 3, 16 by ECO 4) and
  554 at the cluster (5 used by ECO 3);
- grid check: the special nets of every level of ECO 1 to ECO 4 equal their
  start's (8 pairs), and the check fails on four bad inputs.

ECO 4's tests (``eco/eco4_tests.patch``, verification plan, section 7) ran
in the bench of both whole sign-off runs on the RTL and, through the
``gatesim`` check, on both levels' synthesis and final netlists, and pass.
The directed test of VF-1 (DROP_OFF over a margin of 255, cleared during a
scan with lines of 127 P + k in flight in both banks) fails on ECO 3's RTL,
once, as it must:

::

    BENCH FAIL drop hold: DROPPED of lane 3 reads 12, but every line scores above T and DROP_OFF held every margin above 0

The random margin run with DROP_OFF written in mid-scan passes seeds 1 to
40 on ECO 4's RTL in Verilator and in the simulator (``make
seed-sweep-eco4``), where ECO 3's fails seeds 21 and 33 in Verilator and 17,
21, 33 and 35 in the simulator. Seed 21 is a fixed run of ECO 4's bench.
Mutants: 27 of 30 and 17 of 20 in the lane, 28 of 30 and 18 of 20 at the
cluster (survivors 1, 9, 98 and 99, in the bank, the top-k unit, the ring
node and the scheduler). No survivor lies in ECO 4's logic.

8 Not done
==========

The release run of release 1.4, a clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` of every configuration beside the locked files,
was not run in this session, and release 1.4 is not declared. ECO 3's gates
that ECO 4 left without loads are not returned to the free spares.
