=======================
Sabik-VSE design review
=======================

1 Findings
==========

The plan of the Sabik-VSE cluster, a bit-plane int8 scan cluster with four
hardened lanes, was reviewed before design work by reviewers who had no part
in it and read only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. The fixed plan was
reviewed a second time. Findings DR-01 to DR-11 come from the first review
and SR-1 to SR-6 from the second. A serious finding gives a wrong list, a
lost score or a hang, and a moderate one misses a target or leaves a budget
unmeasured. Every fix now stands in Sabik-VSE cluster specification or
Sabik-VSE cluster interfaces.

The findings, their fixes and the tests or runs that cover them are listed
in the following table. The status is that of the testbench and checks at
the latest landing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-01
     - At the start of a search no list is full, so nothing drops and all
       eight banks reach the last plane of their first seven lines together.
       Each lane offers 14 scores in seven cycles against one insertion per
       cycle, and a stall at issue acts seven cycles too late, so scores are
       lost.
     - serious
     - The last plane of a line is read only against a reserved entry of
       the 16-entry score port, which is released if the line drops.
     - ``+test=burst`` with empty lists, equal or rising scores in every lane
       and 100 cycles of backpressure, exact lists. Assertion that the score
       port is never written when full.
     - passes (``+test=burst``, assertions on)
   * - DR-02
     - An SRAM has no reset. A list restored from result-buffer words never
       written since reset, or since its query was replaced, can carry a
       large stale score that becomes the threshold and drops every line of
       that query.
     - serious
     - A list is restored only if it was saved since its query was loaded,
       and otherwise starts empty.
     - Four-state simulation from reset with SRAM contents unknown, against
       the model. ``+test=random`` with searches back to back. Assertion that
       no unsaved list is restored.
     - passes (four-state reset check on the RTL and the final netlists, ``+test=random``)
   * - DR-03
     - The fill writer swapped SRAM roles at its own block boundary, while
       lines of the old block were still in flight (up to 55 cycles) or other
       queries had not yet scanned it. Those reads returned the next block.
     - serious
     - Contexts carry the memory pair they read. A set starts only when all
       four lanes hold it, and a pair returns to filling only when no context
       holds it and every query has finished with it.
     - ``+test=fillorder`` with three sets back to back, exact lists.
       Assertion that an SRAM is never written while a context holds it.
     - passes (``+test=fillorder``, assertions on)
   * - DR-04
     - A slot reloaded with query q + 2 kept the threshold of query q. With
       T(q) = 600,000 and T(q + 2) = 200,000, a line of q + 2 that would score
       250,000 dropped at its sign plane.
     - serious
     - The top-k unit keeps a threshold table of all 16 queries, every T is
       tagged with its query number, and the loader sends the T of each
       query with its planes.
     - ``+test=scales`` with alternating queries of very different score
       scales over two sets, exact lists. Assertion that each drop test uses
       the T of its own query.
     - passes (``+test=scales``, assertions on)
   * - DR-05
     - Eight lines per cycle could not be sustained. Fill brings a quarter of
       a line per cycle, and a save and restore of 32 result-buffer cycles
       per query switch did not fit in a 32-cycle pass. T came late, lines
       read plane 6, and the rate fell to about 6.5.
     - serious
     - Threshold table, and only changed lists are saved. Eight is stated as
       the peak with fill idle, and 0.25 lines per cycle times the queries
       loaded as the bound with fill running.
     - ``+test=drop`` after a warm-up set, near 8 with fill idle and near 4
       with fill running, with the result-buffer cycles per query switch
       counted.
     - passes (8.50 and 3.96 lines per cycle)
   * - DR-06
     - Block sets had no line count. With 300 vectors the last set holds 44
       real lines, the other lanes rescanned stale lines under new IDs, and
       with 10 vectors six returned entries did not exist.
     - serious
     - Each block carries its line count and base vector ID, the scheduler
       admits only lines below the count, and unfilled entries return
       valid = 0.
     - ``+test=short`` with 10, 257 and 300 vectors, including a query for
       which zero padding would win.
     - passes (``+test=short``)
   * - DR-07
     - A reset of one domain alone replayed the last ring request, because
       the core's last-seen toggle reset to 0 while the ring's request toggle
       stayed 1. During a core reset the ring side took requests that the
       core could not serve.
     - serious
     - Each reset crosses as a flag held until acknowledged, the handshake
       clears the toggles, and a node whose core domain is in reset gives an
       error reply (see SR-4).
     - ``+test=core_reset`` and ``+test=ring_reset``, each reset alone in
       mid-traffic after an odd and an even number of writes, then a ring
       read and a fill beat in the first cycle after release.
     - passes (both reset runs)
   * - DR-08
     - With the margin of the first ECO above zero, the list depends on lane
       timing. With scores of 960 and 950 near a threshold of 900 and a
       margin of 16, whichever line enters first can drop the other, so an
       exact reference fails.
     - serious
     - The margin applies from plane 5 on. The ECO testbench checks
       properties for a margin above zero and exact lists at zero.
     - ECO testbench at margins 0, 16 and 255 with random lane stalls, and
       the two-line case in both orders.
     - passes on the eco revision (run 10): ``drop`` compares exact lists at
       margins of 1, 0, 255 and 200 and checks a line at T + M - 1 dropped
       and one at T + M kept, and ``random +seed=2 +margin=40`` checks the
       properties with a margin raised mid-scan. The two-line case in both
       orders was not written as a run of its own.
   * - DR-09
     - With the fill sent lane by lane, lane 3 started 768 cycles after
       lane 0, and two sets gave 0.914 lines per cycle against the limit of
       0.97.
     - moderate
     - A set starts only when all four lanes hold it.
     - ``+test=fillorder`` with lane-by-lane and interleaved orders giving
       the same figure. ``+test=workload`` at 0.97 or more.
     - passes (0.992, and 0.985 in both orders)
   * - DR-10
     - Three read banks did not fit. A 256-bit beat holds two of three words,
       the lane has two SRAM columns, and one insertion per cycle caps twelve
       banks at 1.0 lines per cycle when every line enters its list.
     - moderate
     - None while ``READ_BANKS`` stays 2. Three needs a stepping fill writer,
       a three-column lane and two insertions per cycle, drawn and reviewed
       first.
     - Trial synthesis and floorplan check at ``READ_BANKS`` = 2.
     - closed, read banks stay at 2
   * - DR-11
     - The IR run of the lane fed every M6 pin, although current enters only
       where the M9 stacks land. With landings 50 um apart a lane loses about
       0.8% more, and with edge feeds about 3.6%, while both levels pass.
     - moderate
     - Landings at most 20 um apart for each net, at the same offsets in R0
       and MX lanes; the cluster's M7 straps now land every 9.99 um.
     - Lane IR run fed at the landings against the all-pin run, and the
       drop of the cluster plus that of the lane at or below 3%.
     - closed in run 06: the lane drops 0.34% (VDD) and 0.33% (VSS) fed at
       the landings, against 0.22% fed over every M6 pin (a run of the
       lane's configuration without its sources); with the cluster's 1.53%
       the rails drop 1.87% at most (estimates)
   * - SR-1
     - A new batch reuses the numbers 0 to 15. The threshold table still held
       a valid T from the earlier query with the same number, and the new
       query dropped lines that belonged in its list.
     - serious
     - Loading a query clears the valid bit of its threshold.
     - ``+test=scales`` with a second batch scoring far below the first.
       Assertion that each drop test uses the T of its own query.
     - passes (``+test=scales``)
   * - SR-2
     - The memory controller filled one lane two sets ahead while another
       lane still lacked set s. The first lane refused the beat, which
       AXI4-Stream cannot withdraw, set s never started, and the cluster hung.
     - serious
     - Every lane's packet of set s must be complete before any beat of set
       s + 1 is sent. The rule binds the controller and is not checked.
     - The rule in the specification, and ``+test=fillorder`` sending each
       set as early as the rule allows.
     - rule stated, ``+test=fillorder`` passes
   * - SR-3
     - With one query, consecutive passes belong to that query. The second
       pass started an empty list for it while the first was still held, and
       saving that list overwrote the first set's results.
     - serious
     - Lists follow their query. A list already held for the next pass stays
       in place with no save or restore.
     - ``+test=onequery`` with one query over many sets and a batch of two,
       exact lists. Assertion that no unsaved list is restored.
     - passes (``+test=onequery``)
   * - SR-4
     - A reset of one domain could still repeat a write or hang a node. The
       reset flag and the toggle crossed separately and could be seen in the
       wrong order, and a core reset shorter than one ``ring_clk`` period
       was missed.
     - serious
     - Each reset is held in a flag, by flops that run through it, until the
       other side acknowledges it. A side clears its toggle only after that
       acknowledgement and keeps its flag up for a settle time afterwards,
       and a toggle change is ignored while a flag or its acknowledgement is
       up.
     - ``+test=core_reset`` and ``+test=ring_reset``, including a core reset
       shorter than one ``ring_clk`` period.
     - passes (both reset runs, 3 ns core reset)
   * - SR-5
     - A last set that does not reach all four lanes never started, and
       nothing told the cluster that the scan had ended, so no results were
       sent.
     - serious
     - The end-of-scan mark closes the last set and gives lanes without a
       packet of it an empty one. Results follow the last insertion.
     - ``+test=short`` with 10, 257 and 300 vectors, each ended by the mark.
     - passes (``+test=short``)
   * - SR-6
     - The ring cannot stall. A reply on its way out met a request at a node
       that was already holding one, and one of them was lost.
     - serious
     - One outstanding request on the whole ring, writes acknowledged like
       reads, and the next request sent only after the previous reply.
     - ``+test=ring`` with reads and writes at every node, an unmapped
       address, a write to a read-only register and a request no node takes.
     - rule stated, ``+test=ring`` passes

The reviews also recomputed the score and drop-test widths, the remainder
bound, the seven-cycle loop at SS with the derated SRAM, the threshold path,
the lane and cluster outlines, the lane pin pitch and the cell estimates, and
found that they fit.

2 Review of the signed-off base
===============================

The base as signed off in run 06 was reviewed against the specification.
Findings RV-1 to RV-4 are listed in the following table, with the run or test
that closes each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - RV-1
     - The drop rate read 8.498 lines per cycle, above the bound of 8 (eight
       banks, one plane each per cycle). It was the difference of two
       searches' times, and the overlap of one set's tail with the next
       set's start counted as time saved.
     - moderate
     - One search with three cold sets. The peak window runs from the last
       beat of the third set to the first result beat, so it can only read
       low; its error is stated in the specification (section 8). The run
       fails outside 7.0 to 8.0 and 3.5 to 4.0.
     - ``+test=drop``: 7.380 and 3.923 lines per cycle
     - fixed
   * - RV-2
     - The room for the ECOs was measured at placement in run 02, not on the
       routed base. On the routed base of run 06 the paths into ``bound_q``
       kept 70.6 ps and into the second threshold slot 98.5 ps, short of
       the 100 ps reserved.
     - moderate
     - Repair treats the registers of the drop test, the threshold and the
       register bank with 140 ps of uncertainty, so they keep their room.
       The room row now also gives 150 ps into ``bound_base_q``, where the
       margin enters.
     - ``make eco-room`` on the final lane (``scripts/eco_room.py``, seen to
       fail on an 850 ps clock and a 45% density limit): at least 162 ps,
       176 ps into ``bound_base_q``, density at most 52.7% (run 07)
     - fixed
   * - RV-3
     - The fill port's acceptance rate was not specified, and a mutant that
       loses one fill cycle survived.
     - moderate
     - Sabik-VSE cluster interfaces, section 4.4, states one beat per cycle
       while nothing is held. The bench measures it over the first two sets
       of ``+test=drop`` and fails on any cycle without ready.
     - ``FIGURE fill_beats_per_cycle`` 1.000; mutants 28 of 30. The mutant
       that closes the port one cycle longer after a held descriptor leaves
       still survives, because no port shows when a held descriptor leaves.
     - open, listed
   * - RV-4
     - The size stood off the estimate (133,931 placed cells against about
       115,000, the top's 33,363 against 15,000) with no planned size that
       explains it.
     - minor
     - The specification's planned size (section 16) now breaks each level
       down by class and unit, from ``scripts/cell_classes.py``.
     - run 07 record, cells by class
     - fixed

3 Review of the ECO plan
========================

The plan of the two ECOs (Sabik-VSE cluster specification, section 15) was
reviewed by a reviewer who had no part in it and read only the requirements
and the specification. The findings are listed in the following table. A
high finding would make the change wrong or miss a limit, a medium one leaves
an ambiguity or a gap in the tests, and a low one is wording.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - EV-01
     - A new flop joined to the nearest leaf "of the same clock" could land
       behind a clock gate, so the flag or a slot's record would be clocked
       only while that gate is open.
     - high
     - A new flop joins only a leaf with no clock gate between it and the
       root, as its RTL clocks it.
     - ECO stage's join log (runs 08 and 09); equiv and gate-level bench of
       the eco lane
     - fixed
   * - EV-02
     - Joining the chain right after the nearest flop could split a
       synchronizer or aim at a reset synchronizer flop that is on no
       chain.
     - high
     - The nearest flop on a chain is taken, and after a synchronizer's
       first stage the new flop goes after the second.
     - ``make scan-shift`` on the eco netlists (run 10); crossings of the
       eco lane
     - fixed
   * - EV-03
     - The chain figures counted one change: 18 new flops on one chain give
       642 in a lane and 743 in the cluster.
     - low
     - Figures corrected, both within 1,000.
     - ``make scan-shift``
     - fixed
   * - EV-04
     - The room was reserved into the drop test, but the margin enters at
       ``bound_base_q``, where a rebuilt base could keep only 100 ps against
       a 107 ps subtractor.
     - medium
     - The room row gives 150 ps into ``bound_base_q``, and the room check
       holds the base to it.
     - ``make eco-room``: 176 ps
     - fixed
   * - EV-05
     - A plain named net does not stop synthesis from merging the base sum
       into a three-operand adder, which would copy 312 cells.
     - medium
     - The nets carry a keep attribute, and the ECO script fails over the
       limit.
     - ECO 1 patch report
     - fixed
   * - EV-06
     - "Added or moved" and "instance" were undefined, and the trial count
       holds no buffer on M's long wires.
     - medium
     - An instance is a placed cell as sign-off counts it; removed cells do
       not count; buffers and hold buffers count as added.
     - frozen check and goal in ``signoff/lane_eco.toml``
     - fixed
   * - EV-07
     - The cluster's count was not stated; taken flat ECO 1 adds 756.
     - medium
     - The cluster counts lanes as instances and adds none of its own; the
       flat share (0.56%) is given.
     - frozen check in ``signoff/cluster_eco.toml``
     - fixed
   * - EV-08
     - The loss bound did not say which lane's MARGIN; lanes can differ.
     - medium
     - The largest value any lane's MARGIN held.
     - eco bench, property check of missing vectors
     - fixed
   * - EV-09
     - Whether M is signed was not stated (0x80 as -128 keeps a line that 128
       drops).
     - medium
     - M is unsigned, 0 to 255.
     - eco bench with M above 127
     - fixed
   * - EV-10
     - The loss bound failed for ties: with M = 0 a 17th line equal to the
       16th score is missing and not below T_final.
     - low
     - Equal scores left out by the list's order are allowed.
     - eco bench, property check
     - fixed
   * - EV-11
     - The cycle of a MARGIN write is not visible at the ports, so a write
       during a search cannot be checked against a model exactly.
     - medium
     - Such a test checks exact scores and the loss bound only.
     - eco bench, write during a scan
     - fixed
   * - EV-12
     - The same-cycle set and clear cannot be seen at the ports, and "a
       block ends" said "sent" where the interface says "queued".
     - medium
     - "Queued" in both; an assertion in the register bank checks that an
       event is never lost to a clearing write, in every run.
     - assertion in ``vse_lane_regs`` of the eco revision
     - fixed
   * - EV-13
     - When a slot's records clear was not stated, so a pass cut by a reset
       could leave a stale record.
     - medium
     - They clear when a pass is committed to the slot, before its marker
       can read them.
     - eco bench, core reset in mid-traffic
     - fixed
   * - EV-14
     - An event between the host's read of FLAG and its clearing write is
       lost.
     - medium
     - Stated, with the rule that software clears FLAG between searches or
       reads it again after clearing. The interface keeps a write reply
       equal to the data written.
     - none from the ports
     - documented
   * - EV-15
     - "Pass cut by the end of the search" cannot happen: a search ends only
       after every marker.
     - low
     - Removed.
     -
     - fixed
   * - EV-16
     - "With M = 0 the eco revision behaves exactly as the base" is false for
       0x06 and 0x07.
     - low
     - Narrowed to results and counters.
     - every base run on the eco RTL
     - fixed
   * - EV-17
     - No limit on new sinks per clock leaf, so one leaf could take all 18.
     - medium
     - At most two new flops a leaf; sign-off's clock and hold checks run on
       the changed lane.
     - ECO stage's join log; electrical, clocks and slack of the eco lane
       (the first eco lane failed fanout at 34 of 32, run 08)
     - fixed

The review also recomputed the ranges of T + M and B(m) - M (within 24 bits),
the bound loop and the threshold path (unchanged), the budget arithmetic, the
base chain lengths, the flag's cases for short, empty and repeated blocks and
for two passes in flight, and the clock domains of the new flops, and found
that they fit.

4 Review of release 1.0
=======================

Release 1.0 was read again after it was signed off, from its records and
reports. The findings and their answers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - RR-1
     - The cluster's worst setup endpoints at 1.0 GHz were the scan inputs of
       lane 3 in functional mode (``scan_in[27:34]``), timed with half the
       period outside. In a capture cycle ``scan_en`` is 0 and these inputs
       reach only deselected SI pins, so at 0.909 ns they would draw repair
       for no function.
     - medium
     - The SI pin's setup arcs hold for SE = 1 and once more without a
       condition, so the timer times them in capture cycles. The grade's
       functional constraints declare the core scan inputs false for setup
       and keep their hold (specification, section 18.7). The proof is the
       equivalence of each level with ``scan_en`` at 0 and the scan inputs
       free. The 1.0 constraints stay as released.
     - ``make fast-equivalence`` on both final netlists of the grade, and
       equiv, crossings, exceptions and slack of both grade configurations
       (run 11)
     - fixed in the grade
   * - RR-2
     - The thinnest margin of 1.0 was lane hold, +7.7 ps on ``fill_data_q``
       into an SRAM's ``wd_in``, left to chance by repair.
     - medium
     - Hold repair of the grade sees the SRAM clock pins with 20 ps of hold
       uncertainty in place of 8, so every SRAM input keeps about 12 ps more
       than the other ends.
     - SRAM input hold at FF with sign-off's extraction
       (``make stage-slack-lane STAGE_CORNER=ff``, run 11)
     - fixed in the grade
   * - RR-3
     - The table still gave DR-08 as open, although ECO 1 and its tests had
       landed and passed in run 10.
     - low
     - Status brought up to date, with what the runs cover and what they
       leave out.
     - DR-08 above
     - fixed
   * - RR-4
     - Hold buffers were 18% of the lane's placed cells (4,573 of 25,180) and
       15% of the top's, about one per scan hop, with no count by cause.
     - low
     - ``make hold-causes`` splits them by what they protect. Release 1.0:
       lane 58.4% scan hops, 16.5% SRAM inputs, 24.6% ports; cluster 39.5%,
       16.1% and 41.6%, 2.2% at lane pins. The grade's count is in run 11,
       with what would lower it.
     - ``make hold-causes``, seen to fail on a cut chain
       (``make hold-causes-test``)
     - answered
   * - RR-5
     - The two "disturbance eco1" steps of ``make signoff`` ran only the
       first check each, because the commas of ``--only`` split the
       arguments of the timing macro, and a PARTIAL verdict exits 0. ECO 1's
       disturbance goal was never judged there.
     - medium
     - Each step is a target of its own that fails unless every named check
       prints PASS. Both ran again on the release build, and the release
       record now says what was judged where.
     - ``make disturbance-eco1-lane disturbance-eco1-cluster`` (run 11)
     - fixed

5 Review of the 1.1 GHz grade
=============================

The plan of the grade was reviewed twice, each time by a reviewer with no
part in it. The first review read the plan's section on the grade and its
limits (GR-1 to GR-5). The second read only the requirements and the
specification's section 18, worked its budgets, outlines and exceptions
through, and reported the faults it could show (GF-1 to GF-5). The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - GR-1
     - Keeping the 1.0 outline (die about 20,353 um^2) would start the
       grade above 46%, because the eco function and synthesis at 0.909 ns
       add cells.
     - serious
     - Outlines derived from the grade's own scan netlist at 46% and 1:1.6,
       the L from that lane (section 18.4). The die-area goals join the
       grade's limits at its netlist freeze.
     - floorplan check of both grade levels; ``die_area_um2`` of the whole
       runs (run 11)
     - fixed
   * - GR-2
     - An RTL change that adds a register breaks a full loop: the bound loop
       at 7 of 7 cycles (7/8 = 0.875 lines per cycle against 0.97) or the
       threshold path at 8 of 8.
     - serious
     - An RTL patch of the grade may only move logic between existing
       stages. None was needed: layout closed both levels.
     - bench figure ``bench_lines_per_cycle`` at 0.909 ns; timing of both
       loops at SS (run 11)
     - fixed
   * - GR-3
     - The budgets quoted the flow's or the level's worst slack, and useful
       skew on port-path registers is bounded by the clock check.
     - moderate
     - Budgets restated from sign-off and flat figures by stage
       (``make stage-slack``); port registers are held to the mean by the
       clock check, and no useful skew was asked for.
     - placed timing within 5% of the period; sign-off slack and clocks of
       both levels (run 11)
     - fixed
   * - GR-4
     - The lane's boundary budget stood as 0.6 ns in the settings that both
       revisions share, so a grade SDC at 0.545 ns fails and one at 0.6 ns
       gives the cluster 66% of the period.
     - moderate
     - The budget is 60% of the period, in the lane's SDC and as a share in
       the shared sign-off settings.
     - ``sdc`` of the lane at both grades (run 11)
     - fixed
   * - GR-5
     - A crossing bound of 1.0 ns is 1.1 core periods at 0.909 ns.
     - moderate
     - Every ``set_max_delay`` is one core period, set from the period.
     - ``sdc`` and ``crossings`` of both grade configurations (run 11)
     - fixed
   * - GF-1
     - The cluster's handshake budget was taken from the flat reading,
       which was up to 25 ps better than sign-off with the lane views: the
       cluster's own run must win 62 ps, not 37 to 41.
     - moderate
     - Section 18.2 gives both readings and budgets the cluster's run from
       sign-off's.
     - slack of the cluster grade (run 11)
     - fixed
   * - GF-2
     - The kept net before ``bound_base_q`` makes the margin a second adder
       after a full carry-propagate adder, which only the ECO's start
       database needed. It is the lane's worst path in the grade.
     - moderate
     - Not changed. Layout closed the path with SLVT and placement, so no
       report shows a path that layout cannot close, which the grade's
       rule for RTL changes requires.
     - lane slack at SS of the grade (run 11)
     - not needed
   * - GF-3
     - A lane port does not lose 91 ps, because its outside share is 60% of
       the period: it loses 36.4 ps, and the cluster's side of the pin 54.6.
     - low
     - Sentence and the two lane-port rows corrected.
     - section 18.2
     - fixed
   * - GF-4
     - The notch is one site (0.054 um) west of half the box, because the
       floor of an exact multiple came out one lower in floating point. The
       same holds for release 1.0 (182.466 for 182.52).
     - low
     - Not changed in release 1.1, so that the 1.0 outline and its locked
       goals stay as released. Release 1.2 draws the grade's notch at
       exactly half the box (x = 182.682 um, section 18.8.5); the 1.0
       outline stays.
     - floorplan check of the grade (run 13)
     - fixed in the grade
   * - GF-5
     - Labels contradicted the figures: the count and weight row said met at
       -21.2 ps, the threshold path's 146 ps left out the top-k cycle at
       -8.5 ps, and the margin was put in S4 where section 15.2 puts it in
       S3.
     - low
     - Row, cycles and stage corrected.
     - section 18.2
     - fixed

6 Review of the hold recovery
=============================

The plan of release 1.2 (specification, section 18.8) was reviewed by a
reviewer with no part in it, who read only the requirements, the
specification and the kit's Liberty tables, and worked four cases through
it: a scan hop between two leaves, an SRAM write at FF with its early
clock, a lane input driven by the top's fastest register, and a cluster
port input at 0 ns outside. It reported eleven faults (HR-1 to HR-11),
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - HR-1
     - The guard band's sample (flow slack under 60 ps) left out the lane
       pins, whose arrivals the new budgets bring near the aim, and whose
       long wires may carry a larger extraction error.
     - high
     - The lane pins' arrivals were read with sign-off's extraction as
       well: run 11's extremes differ from the flow's by at most 3.4 ps,
       inside the margin's 6 ps share. The guard band was read again on
       the recovered layouts, where the lane pins do lie under 60 ps; the
       cluster's largest difference (+7.70 ps) is at a lane pin and sets
       its 10 ps.
     - ``make lane-pin-budget``, ``make hold-correlation`` (run 13)
     - fixed
   * - HR-2
     - The cluster's guard band of 6 ps had no room for the flat check's
       difference (6.0 + 0.51 > 6).
     - medium
     - The flat check's difference is added to the extraction's, and the
       guard band is the larger sum over run 11's layouts and the recovered
       ones: 6 ps lane, 10 ps cluster.
     - ``make hold-correlation`` (run 13)
     - fixed
   * - HR-3
     - Lane pins driven by another lane (ring pins, ``scan_in[9]``) had
       budgets at the two ends that contradict each other, and the plan
       said every input was driven by a top register.
     - medium
     - The ring pins and ``scan_in[9]``/``scan_out[9]`` keep 0 ps at both
       ends. The text names ``scan_in[8:0]``, driven by the cluster's scan
       ports.
     - flat check at FF (run 13)
     - fixed
   * - HR-4
     - A reordered chain ended wherever the walk ended, and could lengthen
       the path to the cluster's scan outputs, whose setup is short in
       ``func``.
     - medium
     - The group nearest the chain's end is walked last, backwards from
       the end. The cluster's scan outputs meet setup at sign-off.
     - sign-off of the cluster (run 13)
     - fixed
   * - HR-5
     - The 36 ps clock to QN is not in the library: SDFHx1 gives 25.5 to
       33.2 ps at FF with the early derate, so the one-leaf hop and the
       SRAM lead rest on too large a figure.
     - medium
     - Library figures used: a one-leaf hop keeps -3.2 ps at the tables'
       worst corner and +4 to +8 ps as usually loaded; the lead's bound is
       42.5 ps and the aim 40 ps.
     - hold causes (run 13)
     - fixed
   * - HR-6
     - The count of hops between leaves assumed every leaf on one chain.
     - low
     - The tree stage counts them: 648 of 5,689 in the lane, 556 of 6,443
       at the cluster.
     - tree stage's report (run 13)
     - fixed
   * - HR-7
     - The SS-to-FF ratio of 1.7 is not supported; the kit's buffers give
       1.6 to 2.0.
     - low
     - The setup cost at the SRAM inputs is stated at 2.0 (80 ps at SS).
       The cluster's query buffer inputs meet setup at sign-off.
     - sign-off of the cluster (run 13)
     - fixed
   * - HR-8
     - The hold buffers' setup cost was understated (27 to 62 ps); the
       library gives 18 to 95 ps at SS.
     - low
     - Figures corrected.
     - section 18.8.2
     - fixed
   * - HR-9
     - Sections 18.1, 18.6 and 18.7 still stated the 20 ps SRAM
       uncertainty and the unchanged stitching and tree.
     - medium
     - Table row and sentences brought up to date.
     - sections 18.1, 18.6, 18.7
     - fixed
   * - HR-10
     - The notch move changes the polygon stated in section 18.4
       (115,851.0 to 115,862.4 um^2).
     - low
     - Section 18.4 names both notches; the die and the box are the goals.
     - floorplan check and goals (run 13)
     - fixed
   * - HR-11
     - Arithmetic and wording: the one-leaf margin left out the skew, the
       60 ps window is four times the cluster's old guard band only, the
       lane's rounding, and read figures without their new values.
     - low
     - Corrected in section 18.8.
     - section 18.8
     - fixed

7 Review of release 1.2
=======================

Release 1.2 was read again after it was declared, from its records and
reports. The findings and their answers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - RR-11
     - With the SRAM taps ahead, the lane's timing view gives a minimum
       clock tree path of about 80 ps against 110 ps, and the cluster's
       tree clocks the lanes' registers about 16 ps ahead of its own at FF.
       The top paid 311 lane-pin hold buffers, its insertion delay rose from
       458 to 496 ps at SS and its SLVT share from 3.8% to 8.5%.
     - medium
     - The cluster's tree balances each lane on its registers' mean latency,
       read from the routed lane, with delay cells or a leaf of its own at
       the lane's clock pin where that brings the lane nearer at the worse
       corner without moving the cluster's own registers (specification,
       section 18.9.1).
     - flat check's lane register means and ``make hold-causes`` (run 15):
       lane pins 311 to 0 hold buffers, insertion 496 to 444 ps at SS, SLVT
       8.5% to 4.6%
     - open: lane 0 within 5 ps; lanes 1 to 3 miss by 2 to 5.5 ps, listed
       in ``signoff/pending``
   * - RR-12
     - The flat check counts the cluster's port paths from the mean of every
       register, lanes included, and reports them without judging them
       (-3.7 ps of hold at FF in ``func``, -2.5 ps in ``shift``).
     - medium
     - The reference is taken from the cluster's own registers at the same
       corner, as sign-off takes it, and the port paths are judged in both
       modes, setup at SS and hold at SS and FF (specification, section
       18.9.2).
     - ``make flat-timing`` (run 15), seen to fail on a fill input delay
       that leaves the port paths too little of the period
       (``make flat-timing-test``)
     - fixed
   * - RR-13
     - Hold repair sized 94 of the lane's and 83 of the cluster's port input
       buffers to hold cells, and the hold-cause tables leave them out.
     - low
     - ``make hold-causes`` gives them a row of their own, apart from the
       inserted buffers.
     - ``make hold-causes`` (run 15), seen to fail on a netlist whose port
       buffer is a hold cell where the DEF has a buffer
       (``make hold-causes-test``)
     - fixed

8 Review of the spare cells and ECO 3
=====================================

The plan of release 1.3 was reviewed twice. Its first form was read once
from the requirements and the plan, and its four findings (SP-1 to SP-4)
were taken into the plan before the specification was written. Section
18.9 of the specification was then reviewed by a reviewer with no part in
it, who read only the requirements, the specification, the interface and
the kit's Liberty and wire tables, and worked seven cases through it: a
write of DROP_OFF while a line is between planes, DROP_OFF in one lane
beside MARGIN at 255 in another, a random write into MARGIN's upper byte,
the identifier read in the first access after each reset, a spare flop
under the scan shift check, the equivalence proof and the reset check, the
drop-test path with the farthest spare at SS, and the new connections' hold
at FF. The findings of both readings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - SP-1
     - A lane's DROP_OFF was said to give the exact list whatever MARGIN
       holds. With DROP_OFF in lane 0 and MARGIN at 255 in lane 1, a lane-1
       line of final score T + 10 is dropped after plane 5, and a write
       during a search leaves lines dropped against the old setting.
     - medium
     - The list is exact only with DROP_OFF set in every lane before the
       search's first pass, and otherwise bounded lane by lane as for the
       margin (section 18.9.5).
     - ECO 3 bench runs with DROP_OFF in every lane and MARGIN above 0, and
       with DROP_OFF in one lane beside MARGIN at 255 in another
     - fixed: ``drop`` and ``random +seed=2 +margin=40`` of the ECO 3 bench
       pass on the RTL and the netlists (run 15)
   * - SP-2
     - DROP_OFF was bit 0 of SCRATCH2, into which the ring runs write random
       values before they expect lane 3 to drop a probe line; host code
       that uses SCRATCH2 would turn early termination off.
     - medium
     - DROP_OFF is bit 8 of MARGIN, reserved until now; SCRATCH2 stays a
       scratch register. The ECO 3 model predicts the bit wherever a ring
       run writes MARGIN's upper byte.
     - ring runs of the ECO 3 bench; interface, section 6.4
     - fixed: the ring runs predict bit 8 wherever they write it (run 15)
   * - SP-3
     - The spare flop was a scan flop with a reset and a tied clock outside
       the chains. The kit has no such flop, stitching traces every scan
       flop's clock to a port, and the floorplan check's scan coverage
       fails on a flop outside the chains.
     - medium
     - SDFHx1 with D tied, its clock on the nearest leaf of the ungated
       clock, its scan pins in the nearest chain; a used spare takes its
       reset from gates (section 18.9.3).
     - scan stitching, scan shift check, floorplan check and the placement
       check's ``check_setup`` (run 15)
     - fixed
   * - SP-4
     - Groups beside the control units were to be fixed before global
       placement, when no unit has a place.
     - low
     - The grid is fixed before global placement; the unit groups are
       placed after it beside the unit's registers and fixed before
       detailed placement.
     - spare inventory: distance from each unit's registers to its group
       (run 15)
     - fixed
   * - SR-1
     - The drop-test path with a spare 25 um away gains 78 to 87 ps at SS,
       not 50: the test's last gate also drives the added wire. On the
       diagonal (35 um of route) the path would keep -3.7 ps of the
       +115 ps expected.
     - medium
     - The drop gates come from the bank's own drop-test group beside its
       registers, which costs about 50 ps; the ECO stage reports the path
       before and after (section 18.9.7).
     - ECO 3 stage's path report and sign-off of the ECO 3 revision
     - fixed: the drop registers keep +85.1 and +98.3 ps at SS after ECO 3
       (stage report, run 15)
   * - SR-2
     - DROP_OFF's net reaches both banks, 40 to 60 um from the register
       block's group and more if the flop sits elsewhere; an SDFHx1 gives
       a slow edge on it at SS.
     - medium
     - The group's BUFx4f drives the net where the electrical check asks
       for it (section 18.9.7).
     - ``electrical`` of the ECO 3 sign-off
     - fixed: the net needed no buffer, and ``electrical`` passes in the ECO 3
       sign-off (run 15)
   * - SR-3
     - The interface never said that reserved bits are written as 0, so
       host code that writes 0xFFFF to MARGIN for a margin of 255 would
       set DROP_OFF and lose early termination without any error.
     - medium
     - The interface states that software writes every reserved bit as 0
       on every revision, because a later revision may give it a function.
       The bit stays where the plan puts it.
     - interface, section 6.4
     - fixed
   * - SR-4
     - Software cannot tell the revisions apart: the base, the eco revision
       and the grade read the same identifiers but MARGIN reads back
       differently.
     - low
     - The interface gives the identifiers and the read-back of 0x01FF
       written to MARGIN for each revision.
     - interface, section 6.4; ring run of the ECO 3 bench
     - fixed: ``ring`` reads 0x01FF back (run 15)
   * - SR-5
     - The bound took "the largest MARGIN of any lane", which with bit 8
       reads 256 to 511, and pooled the lanes, so a fault in one lane's
       test could hide under another's margin.
     - medium
     - M is bits [7:0], and the bound is stated lane by lane, with M_i the
       largest margin that lane i held while its DROP_OFF was 0 (section
       18.9.5).
     - ECO 3 bench run with DROP_OFF in one lane beside MARGIN at 255
     - fixed: seen to fail on a copy of the RTL whose DROP_OFF never gates (run
       15)
   * - SR-6
     - A write that sets DROP_OFF during a pass can be followed by up to two
       drops already registered and by a flag set at the pass's end.
     - low
     - Section 18.9.5 states that the counters and the flag follow the
       tests as they were made.
     - section 18.9.5
     - fixed
   * - SR-7
     - The hold figure took 20 ps of skew between leaves, where the grade's
       trees give 10 to 30 ps; one inverter pair or one buffer alone is
       then too little.
     - low
     - 30 ps is used, and the pair and the buffer may both be added (section
       18.9.7).
     - ECO 3 stage's path report at FF and sign-off of the ECO 3 revision
     - fixed: the changed nets keep at least +23.4 ps of hold at FF (stage
       report, run 15)
   * - SR-8
     - Mapped onto the spare kinds, ECO 3 takes 13 to 16 gates per lane over
       at least four groups, not 6 to 12 in one or two; the ECO cell counts
       were cited from the wrong source.
     - low
     - Estimate and citation corrected (section 18.9.5).
     - spare inventory of the ECO 3 revision
     - answered: 19 spares in nine groups of each lane and 5 in two groups at
       the cluster (run 15)
   * - SR-9
     - The grid's half diagonal is 16.4 um, and with a group a third of a
       pitch off its point the nearest group can be 24.4 um away; the
       inventory only reported the distance.
     - low
     - Figures corrected; the inventory fails above 25 um.
     - ``make spare-inventory`` (run 15)
     - fixed
   * - SR-10
     - With spares the lane starts at 46.21%, above the 46% of its outline.
     - low
     - The outline and its die goal stay, as the job asks, so that the chip
       keeps the lane's footprint; the utilization with spares is stated.
     - section 18.9.3
     - answered
   * - SR-11
     - No spare flop is clocked by ``ring_clk``, so a fix on the ring side
       of a node has none, and a core-clock spare cannot be moved to the
       ring domain without breaking the rule of one domain per chain.
     - low
     - The group beside each ring node, in the lane and at the cluster,
       has a ``ring_clk`` flop on the ring domain's chain.
     - scan stitching and scan shift check (run 15)
     - fixed
   * - SR-12
     - A used spare flop keeps its spare name while the RTL's register is
       ``u_regs.drop_off_q``, and the plan gave the proof no map.
     - low
     - The proof runs without the synthesis's register hints, with
       registers free, and proves both final netlists equal to the patched
       RTL; sign-off's own ``equiv`` pairs them unaided.
     - equivalence of the ECO 3 revision
     - fixed
   * - SR-13
     - Section 18.9 cited two documents by file name.
     - low
     - Cited by title.
     - section 18.9
     - fixed

9 Findings of the ECO 3 tests
=============================

The tests of a DROP_OFF write in mid-scan, added to the ECO 3 bench after
release 1.3, found one case that section 18.9.5 of the specification
states wrongly. It is listed in the following table. The specification's
bound was kept, and ECO 4 closes the finding in the hardware.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Finding
     - Severity
     - Answer
     - Test or run
     - Status
   * - VF-1
     - A test takes the margin in its S3 stage and DROP_OFF in its S5
       stage, so after a write that clears DROP_OFF the tests of the next
       two core cycles in each bank can drop against the margin held
       before the write. Section 18.9.5 bounds the list with the margins
       held while DROP_OFF was 0 alone, and the RTL breaks that bound when
       DROP_OFF was held over a larger margin.
     - low
     - Either the specification counts the margin held in the two core
       cycles before a clearing write, or a later ECO takes DROP_OFF into
       the test at S3 with the margin. The host writes DROP_OFF between
       searches, where the case cannot arise.
     - ECO 3 bench, ``random +seed=2 +margin=40``: passes at seed 2, fails
       its bound at seeds 21 and 33 of 1 to 40 (verification plan,
       section 6.4)
     - closed by ECO 4, which holds the drop test off after a clearing
       write (specification, section 18.10): the directed test and the
       random margin run at seeds 1 to 40 pass on ECO 4 and fail on ECO 3
       (run 18); the fault stays ECO 3's erratum

10 Review of the ECO 4 plan
===========================

The plan of ECO 4 was reviewed twice. Its first form was read once from the
requirements and the plan, and its four findings (EF-1 to EF-4) were taken
into the plan before the specification was written. Section 18.10 of the
specification was then reviewed by a reviewer with no part in it, who read
only the requirements and the specification, and worked eight cases
through it: a write that clears DROP_OFF and lowers the margin from 255 to
0 in mid-scan, a write that sets DROP_OFF and raises the margin, a clearing
write over a block's sign-plane tests, a core reset alone in mid-search
followed by a search, a ring reset alone while DROP_OFF is 1, the delayed
copies under the scan shift check and the equivalence proof, their hold at
FF, and the identifiers read in the first ring access after a core reset.
Its findings are E4-1 to E4-11. The findings of both readings are listed in
the following table, and VF-1 of section 9 is closed by ECO 4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - EF-1
     - The plan put the test that finds the fault into the shared
       testbench, while the ECO 3 revision stays signed off. Its bench then
       fails on ECO 3's RTL, and no release run can pass every
       configuration.
     - moderate
     - The test is one of ECO 4's tests (``eco/eco4_tests.patch``). It is
       run once on ECO 3's RTL, where it must fail, and the ECO 3 revision
       keeps its own tests, without ECO 4's, with the fault as its erratum.
     - the VF-1 test on ECO 3's RTL and on ECO 4's RTL and netlists; ECO 3's
       bench in the release run
     - fixed: fails on ECO 3's RTL (``drop hold: DROPPED of lane 3 reads 12``), passes on ECO 4's RTL and on both levels' netlists (run 18); ECO 3's bench passes in the release run (run 19)
   * - EF-2
     - The plan's write timing did not hold. From DROP_OFF 1 and margin 255,
       a write of both to 0 in cycle w lets the stated rule drop a line
       below T at the plane-0 test whose S5 falls in w + 1, where the fixed
       hardware finishes it. With DROP_OFF 0 the tests in w + 1 and w + 2
       use the old margin, because it is taken at S3, so the rule was wrong
       for the margin byte since ECO 1. A clearing write also holds off
       sign-plane drops for two cycles and can leave the flag clear.
     - moderate
     - The specification states the first test each field applies to, for
       every revision and plane (section 18.10.3), and 18.9.5 is corrected.
       ECO 4's model follows these rules.
     - ECO 4's tests of clearing and setting writes in mid-scan, with
       sign-plane drops and the flag, on the RTL and the netlists
     - fixed: ``random`` at seeds 2 and 21, ``core_reset`` and the model's unit tests pass on ECO 4 (run 18)
   * - EF-3
     - Carrying DROP_OFF with the margin from S3 to S5 and gating on the
       carried bit alone breaks ECO 3's setting timing: after a write of
       {1, 255} the tests of the next two cycles drop against the old
       margin while DROP_OFF reads 1, and DROPPED counts up to four lines a
       lane.
     - moderate
     - DROP_OFF ORed with its two delayed copies, shared by the banks
       (section 18.10.2).
     - ECO 4's test of a setting write in mid-scan: no drop counted after
       the write's first S5
     - fixed: DROPPED rises by at most 2 after the setting write (run 18)
   * - EF-4
     - The ``frozen`` table kept base layers, pins, pin order, outline and
       clock tree, but not the power grid. A reroute that moved a via of the
       lane's M5 and M6 grid would pass it, and no earlier ECO revision's
       grid was compared.
     - low
     - The cluster's grid-only layers join the ``frozen`` layers of ECO 3
       and ECO 4, and ``make grid-check`` compares the special nets of each
       level of every ECO revision with its start.
     - ``make grid-check`` (seen to fail on four bad inputs); the
       ``frozen`` check with layers at the cluster
     - fixed: every pair of ECO 1 to ECO 4 keeps its grid, and both
       clusters' ``frozen`` checks pass with V7, M8, V8 and M9 (run 18)
   * - E4-1
     - The failing case of section 18.10.1 was worded so that the margin of
       255 could be read as written with the clearing write, in which case
       M_i is 255 and the bound cannot fail, and its seeds could be read as
       33 of 40.
     - moderate
     - Reworded: the lane holds 255 before the write, and seeds 21 and 33
       of 1 to 40 fail.
     - the directed VF-1 test and the seed sweep
     - fixed: seeds 1 to 40 pass on ECO 4 in Verilator and the simulator, and 21 and 33 (and 17 and 35 in the simulator) fail on ECO 3 (run 18)
   * - E4-2
     - Section 18.10.3 said that a block whose sign-plane test was held off
       still sets the flag if its other lines drop later. Section 15.3 makes
       a block whose line survived its sign plane set nothing, so a bench
       written from 18.10.3 would expect a 1 where the hardware gives 0.
     - moderate
     - Corrected: the block of that bank and pass sets nothing, the other
       bank's block sets the flag as before.
     - ECO 4's clearing write over sign-plane tests, with the flag
     - fixed: FLAG reads 0 in the lane whose sign-plane tests were held off (run 18)
   * - E4-3
     - Section 18.10.5 mended a short hold with "a spare inverter pair or
       buffer", where 18.9.7 says "inverter pair and its buffer", and did
       not say which leaves the copies use.
     - moderate
     - The stage reports each copy's hold at FF, and 18.10.5 gives the
       rule. The copies' D pins read +33.3 and +25.1 ps at FF in the flow,
       so no delay spare is used.
     - the stage's timing report; sign-off hold of ``lane_fast-eco4``
     - fixed: +33.3 and +25.1 ps in the flow, lane hold at sign-off +3.3
       ps at the worst corner (run 18)
   * - E4-4
     - The ID read path's longest wire ends at the ring node's valid
       register, whose clock was not named, and no timing was given for the
       paths behind the net that the new loads reach.
     - moderate
     - The register is on ``clk``. The second stage of the change reads
       every changed net's slew on the routed extraction and buffers the
       change's own loads where a pin is over the limit: the valid net read
       208.6 ps and reads 144.1 ps.
     - the crossings, electrical and slack checks of ``lane_fast-eco4``;
       the stage's slew table
     - fixed (run 18)
   * - E4-5
     - The equivalence proof of 18.9.3 relies on spare flops feeding only
       SI pins, which no longer holds for DROP_OFF and its copies, and the
       specification did not say how they are paired with the RTL's
       registers.
     - moderate
     - The project's proof reads a copy of the final netlist whose used spare flops carry their registers' names from the patch reports, because without them the search found no pairing of the lane (no proof, exit 2).
     - the sign-off command's ``equiv`` and ``rtl`` checks and the
       project's equivalence run of both ECO 4 levels
     - fixed: the command's checks pass, and all four ECO 3 and ECO 4 levels prove equal (run 18)
   * - E4-6
     - Section 18.10.4 gave each bank "a gate pair" and 18.10.5 "no gate
       level" without saying what becomes of ECO 3's pair on that input.
     - low
     - Section 18.10.4 says that new NAND2 and inverter take the input and
       ECO 3's pair stays without a load, because no cell is removed.
     - the stage's timing report: the drop registers keep +80.9 and +96.9
       ps at SS against floors of +75.1 and +88.3 ps
     - fixed (run 18)
   * - E4-7
     - Section 18.10.4 placed DROP_OFF's flop in ``spare_g03`` and 18.9.5 in
       the register block's group.
     - low
     - ECO 3's patch report gives ``spare_g03``, a grid group near the
       register block, and 18.10.4 says so.
     - ECO 3's patch report
     - fixed
   * - E4-8
     - The mapping of section 18.9.6 did not say that a flop takes a spare
       flop on its own clock, and the ring node's group holds a
       ``ring_clk`` flop.
     - low
     - The patch script maps a flop only onto a free spare flop on the
       register's clock, and 18.9.6 says so.
     - the crossings check of ``lane_fast-eco4``
     - fixed (run 18)
   * - E4-9
     - The ``frozen`` table did not name the SRAM places that the
       requirements keep, and V7, whose vias all land on the grid-only M8,
       was missing from the layers.
     - low
     - SRAMs and lanes are cells of the base layers, so their places are
       kept. V7 joins the layers of both ECO clusters.
     - the ``frozen`` check of both ECO clusters
     - fixed: 9 of 9 items each (run 18)
   * - E4-10
     - The slack floors of 18.10.5 are not targets of the ECO 4
       configuration.
     - low
     - The sign-off command measures no single register's path, so the
       floors are read from the stage's timing report in the run record.
     - the stage's timing report
     - not taken: read in run 18
   * - E4-11
     - The specification left the chain report of the scan shift check and
       the identifiers' first read after a core reset to other documents.
     - low
     - The changed levels keep their start's chains, and the check reads
       the copied chain report. The four-state reset check reads the
       cluster's identifier of the revision under test.
     - the scan shift and reset checks of ECO 4; ECO 4's identifier test
     - fixed: scan shift and reset pass, identifiers read 0x5A12 and 0x5A03 in the first access after each reset (run 18)
