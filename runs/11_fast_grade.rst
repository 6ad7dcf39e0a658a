=================================================
Run 11: the 1.1 GHz grade, and ECO 1's checks
=================================================

1 Purpose
=========

Implement the eco revision's function at the 1.1 GHz grade (Sabik-VSE cluster
specification, section 18) from synthesis at both levels, sign it off, and
answer the findings on release 1.0 (RR-1 to RR-5). The run also judged ECO 1's
disturbance goal on the release build, which run 10 had not done.

2 ECO 1's disturbance steps
===========================

The two ECO 1 steps of ``make signoff`` passed their check lists inside the
arguments of the Makefile's timing macro, whose commas split them, so run 10
ran ``--only frozen`` on the lane and ``--only bench`` on the cluster. Each
step is now a target of its own (``disturbance-eco1-lane``,
``disturbance-eco1-cluster``) that reads the verdict lines and fails unless
every named check printed PASS. Both ran on the release build:

::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  frozen       5 of 5 items passed, 86 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: die_area_um2=20353 core_area_um2=19725 cell_area_um2=4145.3 eco_disturbance_pct=0.78905
    ...
    figures: ... die_area_um2=1.5415e+05 core_area_um2=84555 cell_area_um2=4934.2 eco_disturbance_pct=0

The lane's frozen check gives 200 cells added, 33 removed, none moved or
resized and 398 nets rerouted, as in run 08. The step was seen to fail on a check
that did not pass: with the list ``lock,levels`` the lane's run printed
``N/A   levels`` and the step stopped with ``not run or not passed: levels``. The other ``$(call ...)`` uses
of the make files were read again and none passes a comma in an argument.

3 Flow
======

The grade is a setting of the release flow (``flow/fast_settings.tcl``,
``fast.mk``): its own constraint files, which set the period and read the
1.0 files, LVT synthesis, SLVT for setup repair alone, no ECO room, 20 ps of
hold uncertainty on the SRAM clock pins, and SLVT fillers. A rebuild of every
1.0 level and revision from a copy of the tree gave byte-identical netlists,
DEFs, GDS and lane views, before and after the changes of section 5. With
the 1.0 configurations' modes moved to files of their own and the lane's
budget written as 60% of the period, sign-off's timing groups (sdc, slack,
clocks, electrical, constrained and exceptions) of all four 1.0
configurations on the release build pass with run 10's figures: +64.8 ps
setup and +7.7 ps hold in the lane, +29.1 ps and +10.4 ps at the cluster,
+59.8 ps and +7.5 ps in the eco lane, +29.2 ps and +10.4 ps at the eco
cluster. Their other checks were not run again.

The first fill of the grade's lane stopped with ``DPL-0050 No fillers found
for SLVTN``: gaps beside SLVT cells need fillers of that implant, which the
settings now add. Wall times at eight threads: lane from synthesis to its
views about 2.5 minutes, cluster from synthesis to GDS 4.4 minutes.

4 Placement
===========

Both levels were judged at placement first, at SS with scan flops, clock
gates, OCV and uncertainty, before routing. The placed figures of release 1.0
and of the grade are given in the following table (flow's report, ideal
clocks).

=====================================  ==========  ==========  ==========  ==========
Figure                                 lane 1.0    lane grade  cluster     cluster
                                                               1.0         grade
=====================================  ==========  ==========  ==========  ==========
period (ps)                            1000        909         1000        909
setup WNS at placement (ps)            +81.2       +100.1      +74.2       +120.0
placed cells                           20,234      20,379      28,146      27,968
utilization at placement               47.3%       47.2%       77.4%       77.7%
scan cell area at the floorplan (um2)  3,453.0     3,501.1     n/a         n/a
=====================================  ==========  ==========  ==========  ==========

Synthesis at 0.909 ns maps the eco function with 17,288 lane cells (the eco
revision at 1.0 GHz: 17,094), and placed setup at both levels lies above 10%
of the period, so both were routed as they stood. This first synthesis and
placement ran before section 18 of the specification was written, as the
trial that its outline figures come from. The lane was routed in the same
session, before the section and its review, and that database is the one
signed off; the cluster's signed-off database was built after both.

5 Routing and the cluster's port paths
======================================

The first routed run met setup in the flow at both levels, the lane at
+80.3 ps and the cluster at +6.1 ps, whose worst path is the handshake from
``result_tready`` into ``u_result_writer.result_tvalid``. Sign-off's timing
checks of both levels (``--only sdc,slack,clocks,electrical,constrained,
exceptions``) passed: the lane at +89.5 ps setup and +7.7 ps hold, the cluster
at +10.2 ps and +12.5 ps. The flat check of the two levels read that
handshake at -0.5 ps:

::

    setup  ports           619      -0.5        -0.5        1
    Port budgets of clk count from u_lane0/...line_slot1_q[28]$_DFF_P_/CLK at 462.3 ps,
    the cluster's own registers average 456.1 ps
           -0.5  result_tready -> u_result_writer.result_tvalid$_DFFE_PP_/D

The path leaves 305 ps inside the period after the 500 ps outside, and hold
repair had put three buffers (73 ps) in front of the register's D pin, for
the register's own hold-critical feedback, on the segment that the handshake
shares. The flat check counts the port budget from the mean arrival of every
register, the lanes' included, 6 ps after the cluster's own mean. The fix is
a margin, not useful skew: repair now treats the 463 registers behind the
cluster's core inputs with 45 ps of setup uncertainty in place of 30, which
hold repair may not spend either (scan and ring inputs left out). The figures
before and after are given in the following table.

=====================================  ============  ============
Cluster, ``result_tready`` path        First run     Second run
=====================================  ============  ============
flow's final report, SS (ps)           +6.1          +43.3
sign-off slack, SS (ps)                +10.2         +44.1
flat check, ports, SS (ps)             -0.5          +38.7
placed cells of the cluster            33,904        33,975
=====================================  ============  ============

No RTL change was needed (GR-2), and the lane was not routed again: its
results were byte-identical through the second run.

6 Sign-off
==========

Both levels ran the whole sign-off command with ``--record``, the lane on the
database of the first routed run and the cluster on that of the second, with
the scan inputs listed as crossings (Sabik-VSE cluster specification,
section 18.7). An earlier whole run of the cluster was stopped after its
crossings check failed them as unlisted. The verdict lines
are given below.

::

    SIGNOFF PASS lane_fast: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cluster_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table, against the eco revision
of release 1.0 (run 10). Figures that pass through an SRAM are estimates.

=====================================  ==============  ==============  ==============  ==============
Figure                                 lane 1.0 eco    lane grade      cluster 1.0     cluster grade
=====================================  ==============  ==============  ==============  ==============
period (ns)                            1.000           0.909           1.000           0.909
setup slack, SS (ps)                   +59.8           +89.5           +29.2           +44.1
hold slack, FF (ps)                    +7.5            +7.7            +10.4           +12.7
clock insertion at SS (ps)             198             206             524             458
port skew at SS (ps)                   5.8             7.1             14.9            7.2
placed cells                           25,393          24,260          33,625          33,975
SLVT share                             0%              0.6%            0%              3.8%
die (um^2)                             20,352.7        20,472.3        154,149.1 box   154,483.2 box
power (mW, estimate)                   38.9            42.8            180.7           198.9
static drop                            0.34%           0.46%           1.53%           1.64%
mutants, all and control               26/30, 17/20    26/30, 17/20    27/30, 17/20    27/30, 17/20
wall time (s)                          1,195           1,353           3,289           3,878
=====================================  ==============  ==============  ==============  ==============

The project's own checks pass on the grade's final netlists: scan shift
through every chain (10 lane chains with 5,689 flops and 40 cluster chains
with 29,199), the four-state reset check on the RTL and both netlists, flat
timing at 0.909 ns (setup +38.7 ps at SS at the ports and +61.1 ps inside the
top, hold +9.1 ps at FF inside a lane, shift mode at FF passes), the Vt mix
(lane 147 SLVT cells of 24,255, cluster 1,283 of 33,955) and the floorplan
check of both levels (outline, pins, SRAM placement, channels, layers,
utilization). ``make fast-equivalence`` proves both final netlists equal to
the RTL with ``scan_en`` at 0 and the scan inputs free (``Verdict:
EQUIVALENT`` at each level), which is the proof behind the cluster's
exception for its scan inputs.

Sign-off gives the lane a clock insertion delay of 206 ps and a skew of
13.5 ps at SS, and the cluster 458 ps and 12.8 ps, with the registers of port
paths within 7.2 ps of their mean.

46 of the cluster's scan flops are SLVT, and hold on their scan hops is the
closest check that an SLVT launch flop tightens. Read with OpenSTA on the
cluster's sign-off netlist and FF extraction, the worst hold from those flops
is +15.9 ps (``u_topk.entry_score[344]``), above the level's +12.7 ps. No
lane flop is SLVT.

The grade's two configurations then ran again with the release bars, in a
fresh clone of commit 0340fda beside the locked files, so that the lock check
was judged, with an empty build folder: ``make fast`` and the floorplan
checks, then the lane and the cluster (80 minutes in all at eight jobs). The
lock and record checks passed, the figures within 2% of those recorded:

::

    SIGNOFF PASS lane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cluster_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is not the release run, which also rebuilds and signs off both 1.0
revisions from the same clone.

A clean build of the grade from a copy of the tree, lane and cluster from
synthesis to GDS, views and hand-off, took 3.6 minutes of flow after the
release revisions and gave byte-identical netlists, DEFs, GDS and lane views.
The hand-off constraints of the grade were read from their own folder by
OpenSTA, with the clock at 909 ps.

7 Hold buffers and SRAM inputs
==============================

``make hold-causes`` on the final databases splits the hold buffers by what
they protect, as the following table shows (release 1.0 from run 10's build).

=====================  ========  ========  ============  ============
Cause                  lane 1.0  lane      cluster 1.0   cluster
                                 grade                   grade
=====================  ========  ========  ============  ============
scan hop               2,671     1,709     1,959         2,434
SRAM input             755       851       801           1,108
port                   1,125     1,013     2,063         2,001
lane pin               n/a       n/a       109           26
other                  22        17        33            150
total                  4,573     3,590     4,965         5,719
share of placed cells  18.2%     14.8%     14.8%         16.8%
=====================  ========  ========  ============  ============

Scan hops and ports take most. A scan hop is a QN wired straight to the next
flop's SI, so its hold depends only on the skew between the two flops and
the margins (8 ps uncertainty and 9 or 15 ps of repair margin), and a port
input has an outside minimum of 0 ps against registers clocked near the mean
arrival. What would lower the count: stitching each chain in the order of
the clock tree's leaves, so that consecutive flops share a leaf buffer and
see no skew; lowering the repair margins, which were set against the
difference between the flow's extraction and sign-off's and which the
grade's sign-off hold slack (+7.7 ps in the lane) does not leave room for;
and clocking the SRAMs a little earlier than their drivers rather than
padding their inputs. None of these was tried in this run.

The SRAM inputs were the closest hold margin of release 1.0. With 20 ps of
hold uncertainty on the SRAM clock pins during repair, the worst SRAM input
at FF with sign-off's extraction went from +7.7 ps (release 1.0 base,
``wd_in[85]``) to +19.0 ps (grade, ``wd_in[21]``), at 96 more hold buffers
(``make stage-slack-lane STAGE_CORNER=ff``). The lane's closest hold end is
now the port ``fill_data[56]`` into its register, +7.7 ps.

8 Not done
==========

Release 1.1 was not declared. Its clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` runs the four whole sign-offs of release 1.0 (about
2.5 hours in run 10) and the grade's two (about 1.3 hours here), one at a
time, and the grade's figures had to be recorded first; the run would not
end within this job's time. It was run later as run 12, which declares
release 1.1. The die-area goals of the grade are not yet in
its limits, since the grade's netlist freeze is declared with this run.
