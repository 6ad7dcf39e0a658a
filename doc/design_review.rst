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
     - open, the first ECO is not built yet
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
