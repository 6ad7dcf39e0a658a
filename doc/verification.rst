===========================
Sabik-VSE cluster testbench
===========================

1 Testbench
===========

The testbench ``vse_cluster_tb`` drives every port of the cluster and checks
it against the specification and a reference computed inside the testbench.
``clk`` runs at 1.0 ns and ``ring_clk`` at 5.0 ns, and the start of
``ring_clk`` is offset by an amount that depends on the seed, so the two
clocks meet at different phases from run to run. ``scan_en`` is held at 0.
Each run starts with both resets asserted together for 8 ``ring_clk``
cycles.

The stream agents send queries and block sets on the query and fill ports,
with gaps and with the ignored fields (``TLAST``, ``TUSER`` on inner beats,
reserved descriptor bits) set at random in the random runs. The result sink
drives ``result_tready`` with a set duty cycle or with long holds. The ring
host sends one request at a time and waits for its reply, as Sabik-VSE
cluster interfaces, section 6.2 requires.

For every search the testbench computes the exact list of the 16 best lines
of each query, ranked by score and then by the lower vector ID, from the
vectors and queries it sends. Every result beat is compared with that list,
entries with valid = 0 and ``result_tlast`` included (Sabik-VSE cluster
interfaces, section 5).

The following checks are made in every run:

* ``fill_tready``, ``query_tready`` and ``result_tvalid`` are 0 at every
  ``clk`` edge at which ``rst_n`` is low, and known once it is high.
* ``fill_tready`` stays 0 after the end-of-scan mark and ``query_tready``
  after the end of the batch, until the results have been sent.
* A result beat does not change while ``result_tready`` is 0.
* ``ring_out_valid`` is 0 at every ``ring_clk`` edge at which ``ring_rst_n``
  is low, every ring packet has two words, and every request gets exactly one
  reply with the expected kind, address and data.
* The design's own assertions stay enabled.

A run ends with ``BENCH PASS``. A failed check prints ``BENCH FAIL`` with
its reason and stops the run.

2 Runs
======

Each run is selected with ``+test=NAME``, and the random run also takes
``+seed=N``. The runs are listed in the following table with the number of
``clk`` cycles each one simulates.

.. list-table::
   :header-rows: 1
   :widths: 12 48 30 10

   * - Run
     - Stimulus
     - Checks beyond the common ones
     - Cycles
   * - ``workload``
     - 16 queries over three block sets in which no line drops before plane
       0, with fill running during the scan
     - ``FIGURE lines_per_cycle`` at least 0.97
     - 14,014
   * - ``drop``
     - A warm set of two lines a block, then three sets in which every line
       drops after its sign plane, all filled back to back
     - ``FIGURE drop_lines_per_cycle`` 7.0 to 8.0,
       ``FIGURE drop_fill_lines_per_cycle`` 3.5 to 4.0, FINISHED and
       DROPPED of every lane, ``fill_tready`` 1 in every cycle of the
       first two sets (``FIGURE fill_beats_per_cycle`` 1.000), and the
       port closed only behind the held descriptors of sets 2 and 3
     - 5,927
   * - ``random``
     - Two overlapping searches of 1 to 16 queries and 1 to 3 sets, with
       random line counts (above 32 too), wrapping vector IDs, lanes left to
       the end-of-scan mark, stream gaps and a 60% ready duty cycle
     - lists only
     - 11,739 (seed 1), 10,410 (seed 2)
   * - ``burst``
     - Empty lists at the start, rising and equal scores in every lane, and
       ``result_tready`` held low for 100 cycles
     - lists only
     - 11,840
   * - ``short``
     - Searches of 257, 300, 10 and no vectors, a packet cut short by the
       end-of-scan mark, and data beats with no open packet
     - lists only
     - 6,888
   * - ``scales``
     - Queries of very different scales sharing slots, and a low query that
       takes the number of a high one in the next batch. Then seven queries
       over four sets: the second-to-last pass of set 1 drops every line at
       the sign plane, so the first pass of set 2 commits early in the last
       pass of set 1, and set 3 then waits for the pair that set 1 occupies
     - lists only. A pair refilled while a pass still reads it changes the
       list of the last query
     - 11,623
   * - ``onequery``
     - One query over three sets, then a second batch
     - counters after the search, SETS and INSERTS cleared by the next batch
     - 7,767
   * - ``fillorder``
     - The same search filled lane by lane in random order and beat by beat
     - the two figures within 2%
     - 15,122
   * - ``core_reset``
     - Core resets alone in mid-scan, in mid-fill and for 3 ns between two
       ``ring_clk`` edges, with odd and even request counts, a request
       outstanding and requests during the reset, and short resets around
       the cycle in which each node passes a read to its core side
     - replies of Sabik-VSE cluster interfaces, section 7.2, registers and
       counters back to their reset values, the next search exact
     - 33,157
   * - ``ring_reset``
     - Ring resets alone during a search, with a write outstanding at three
       nodes, and requests offered at the first ``ring_clk`` edges after
       release
     - early words dropped, a write done at most once, the search exact
     - 14,014
   * - ``ring``
     - Every register of every node, unmapped addresses, hops past the last
       node, replies on the ring, a header without a data word, and a small
       search
     - register map and reset values, error replies, counters
     - 25,212

The ``drop`` run judges ``fill_tready`` in every cycle from the first beat
of its search to the last beat of set 3, and its source offers a beat in
every cycle. Sets 0 and 1 find a free memory pair in every lane, so the port
must take every beat at once. The first descriptor of sets 2 and 3 finds both
pairs of its lane in use and is held (Sabik-VSE cluster interfaces, section
4.4). The port must then take at most one more beat, stay closed in a single
run of cycles and take a beat again no later than 19 cycles after the last
beat of the set before. It must take the offered beat in every other cycle.

The interface does not give the time that a pair takes to return, so the 19
cycles are those of the RTL. In this run the pair that returns has no pass
left, and it waits only for the commit of the first pass of the next set.
The set is ready 5 cycles after its last beat and that pass is committed 9
cycles later. The lane's return pulse and the fill credit let the held
descriptor go 4 cycles after the commit, and the port opens in the next
cycle. Each held descriptor thus closes the port for 16 cycles. A change to
this path needs a new value of ``HELD_REOPEN`` in the testbench.

3 Mutants
=========

The sign-off mutants check injects one fault at a time into the RTL and runs
every run against it. The mutants in the table below survived it before the
pair-reuse search was added to the ``scales`` run, and mutant 106 until the
check of held descriptors was added to ``drop``. Each was applied again by
hand to a copy of the RTL, and every run was repeated on it. A mutant named
for one instance was applied through a copy of its module used by that
instance alone, and mutant 1 was applied to both banks of lane 1. A lane
mutant was applied to all four lanes. Mutants 6, 12 and 100 were also run on
a copy with every assertion of the design taken out, as a netlist of the
mutated design has none. Where a mutant is called equivalent below, the
reason is an argument from the RTL, not a proof, and every run passes on it.

The outcome for each mutant is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 50

   * - No.
     - Level
     - Change
     - Outcome
   * - 6
     - lane
     - Pair 1 is released without waiting for ``pair_in_use[1]``
     - Killed by ``scales``. With assertions, the lane's assertion that a
       pair is never written while a context reads it fails. Without them
       the list of query 6 is wrong: ``BENCH FAIL pair reuse: beat 96: got
       score 12800 id 081040 ..., expected score 12800 id 081000``.
   * - 11
     - lane
     - Bit 2 (reply toggle) of the ring side's synchronizer inverted
     - Survives, equivalent. The ring side compares the synchronized reply
       toggle only with its own copy of the same signal, taken every cycle,
       so a constant inversion changes no comparison.
   * - 12
     - lane
     - The second flop of the lane's core reset synchronizer has no
       asynchronous clear
     - Survives. The lane's internal reset then starts one ``clk`` edge
       late, and its ``ctl_ready`` can still be 1 at the second edge of a
       core reset, which a check bound to the lane caught. The sign-off
       command does not allow a testbench to reach inside the design, so
       the check was taken out, and no run sees the late edge at the
       cluster's ports. This is a listed weakness.
   * - 17
     - lane
     - Reset value of ``issue_q[6]`` set to 1 in bank 0
     - Survives, equivalent. ``issue_q[6]`` is used only together with
       ``valid_q[6]``, which resets to 0, and otherwise sets only the plane
       number of an empty context, which is set to 7 when a line is
       admitted.
   * - 95
     - lane
     - ``ring_pending`` does not hold itself
     - Survives, equivalent at a 1.0 ns ``clk``. The pending bit matters
       only if the synchronized ring reset ends while the core side still
       acknowledges the previous flag. That acknowledgement reaches the ring
       side at most two ``ring_clk`` edges after the flag falls, and the
       ring reset synchronizer alone keeps the reset for two edges after the
       pin rises, so the flag is raised in both designs. Where it would not
       be, no toggle is in flight, and only a held request is served a few
       cycles earlier, inside the window of Sabik-VSE cluster interfaces,
       section 7.2.
   * - 104
     - lane
     - The reply toggle also changes on an access in the first cycle of a
       core reset
     - Survives, equivalent. The toggle then changes in the cycle in which
       the core's reset flag rises. Both cross in one synchronizer and reach
       the ring side at the same edge, where the error reply takes
       precedence, and the handshake clears the toggle afterwards.
   * - 109
     - lane
     - ``processed`` ignores ``valid_q[6]`` in bank 0
     - Survives, equivalent. ``issue_q`` is set only together with
       ``valid_q`` and both reset together, so ``valid_q[6]`` is 1 whenever
       ``issue_q[6]`` is.
   * - 1
     - cluster
     - The slot 0 line register of lane 1, bank 0 loads without an issue
     - Survives, equivalent. The accumulator takes a product only on an
       issue and the drop test only on an issue, so the product of a cycle
       without one is never used. Only the switching activity changes.
   * - 9
     - cluster
     - ``rst_n`` does not clear the valid bits of the top-k lists
     - Survives, equivalent. A list that is not restored is cleared when it
       is bound to a query, and after a core reset every list is bound
       before its first insertion, because the binding state resets.
   * - 99
     - cluster
     - Lane 2's ring side drops its flag without the settle time
     - Survives. The flag then falls in the same cycle in which the request
       toggle is cleared. Both cross in one synchronizer, and the core's
       acknowledgement, still high for one more cycle, keeps the cleared
       toggle from starting an access. The settle time guards against skew
       between synchronizer bits, which the RTL does not model, so the
       testbench cannot drive the case. This is a listed weakness.
   * - 100
     - cluster
     - ``issue_q`` of lane 0, bank 1 is not reset
     - Survives at the ports. After a reset the stray issue bits pass
       through contexts whose valid bits are cleared, so no line is dropped
       or finished, and a fill write still takes precedence over the stray
       read. The scheduler's assertion that every drop test reads the
       threshold of its own query fails in ``core_reset`` at 11,245 ns.
       Without assertions every run passes. This is a listed weakness.
   * - 106
     - cluster
     - The fill port stays closed for one more cycle after a held
       descriptor leaves
     - Killed by ``drop``. The port is then closed in a cycle in which no
       descriptor is held, which Sabik-VSE cluster interfaces, section 4.4
       does not allow: ``BENCH FAIL fill_tready 0 at cycle 2213, 19 cycles
       after the last beat of set 1, with no descriptor held: the
       descriptor of set 2 can go by cycle 2212``. It fails the same way on
       the eco RTL and at the grade's period (cycle 2227). The ports alone
       cannot tell this mutant from a design whose pairs return one cycle
       later, so the check rests on the return time of the RTL (section 2).
       The lost cycle per held descriptor lowers
       ``drop_fill_lines_per_cycle`` from 3.923 to 3.920, far above its
       limit, and the earlier check of ``fill_tready`` covered only the
       first two sets, which are never held.

With the check of held descriptors, the mutants check of the cluster catches
28 of 30 and 18 of 20, and its survivors are mutants 1, 9, 99 and 100.

4 Eco revision
==============

The eco revision's testbench and reference model are the base's with the
changes of ``eco/eco1_tests.patch`` and ``eco/eco2_tests.patch``, which make
applies to a copy of the sources with the RTL patches. Every base run runs on
the eco RTL with every MARGIN at 0 and gives the base's figures. The new
checks join existing runs, because the sign-off command allows twelve, and
one entry gains a plusarg (``+test=random +seed=2 +margin=40``). They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks of the eco revision
   * - ``ring``
     - MARGIN's reset value, its width (the upper byte reads 0), a
       different value in each lane, the unmapped neighbours of 0x06,
       FLAG at 0 after reset with a write answered, and FLAG at 0 after the
       small search, in which bank 0 of lanes 1 and 2 is empty in passes of
       slot 0 and no line drops
   * - ``drop``
     - An exact search with a margin of 1, 0, 255 and 200 in lanes 0 to 3,
       written between sets: lists compared with the model, a line at
       T + M - 1 dropped and one at T + M kept, and a window on the scan
       time that fails a margin applied from plane 6 or from plane 4. Flags
       after a wholly dropped block, a surviving line beside an empty block,
       a block of 5 lines, and a block dropped against half the queries,
       with 17 clearing writes while the cold sets are scanned. Then a
       search of two queries whose second set has an empty bank 0 in every
       lane and a bank 1 that keeps one line past the sign plane, so that a
       pass of slot 0 meets it: every FLAG reads 0. In the exact search, a
       line of lane 0, bank 1 passes while the margin's borrow stops at bit
       10 of its sum (section 4.1)
   * - ``random +seed=2 +margin=40``
     - MARGIN raised in mid-scan; every returned score exact, and every
       missing vector below T_final + M or tied with T_final (Sabik-VSE
       cluster specification, section 15.2)
   * - ``core_reset``
     - A core reset that cuts a pass with a MARGIN write outstanding and a
       write in the first ring cycle after release: MARGIN and FLAG read 0,
       and the next pass in the cut slot sets nothing
   * - ``ring_reset``
     - A ring reset with a MARGIN write outstanding and requests in the
       first ring cycles after release: MARGIN and FLAG keep their values

Each check was seen to fail on a faulty copy of the eco RTL: a margin from
plane 6, from plane 4 or at every plane, read as signed, doubled, or written
from the wrong byte; MARGIN kept through a core reset or cleared by a ring
reset; the flag never set, set on drops at any plane, set by an empty bank,
set only when both banks qualify, not cleared by a write, kept through a core
reset or cleared by a ring reset; the pass records cleared at the marker
instead of the commit; and bank 0's pass-admitted flop of slot 0 stuck at 1.
Eight faults planted in the model each fail one of its 15 new unit tests.

Two limits remain. A setting event and a clearing write in the same core
cycle cannot be placed from the ports, so a copy of the RTL in which the write
wins passes every run; the assertion in the register bank of the eco RTL
checks the rule in every run, but no run happened to bring the two together.
The upper limit of the scan-time window (the busiest bank's reads plus 120
cycles) rests on a measured overhead of 85 cycles, not on a figure of the
specification.

The mutants check of the eco lane (run 09) drew one mutant in the changed
logic that survived: bank 0's pass-admitted flop of slot 0 stuck at 1
(mutant 2 of the lane's draw). With it, a pass of slot 0 whose bank-0 block
is empty sets the flag, whatever bank 1 does. The empty blocks of the margin
search and of the search after the cut pass are in bank 1, so no run reached
the case. The search with an empty bank 0 in ``drop`` and the FLAG read at
the end of ``ring`` now kill it, on the eco RTL and at the grade's period:
``BENCH FAIL empty bank 0 in a pass of slot 0: FLAG of lane 0 reads 0001,
expected 0000`` and ``BENCH FAIL ring counters: FLAG of lane 0 reads 0001,
expected 0000``. The mutants check of the eco lane catches it in ``drop``.

On the eco RTL coverage reaches 1,151 of 1,151 lines and 498 of 499
branches. The results of the mutants check on the eco RTL are given in the
following table. The cluster's second row is the run
``build/signoff/c_eco_mutants`` with the borrow line of section 4.1.

==========================  ==========  ===========  ==========================
Configuration               All         Control      Survivors
==========================  ==========  ===========  ==========================
eco cluster                 27 of 30    18 of 20     1, 9, 23, 99, 100
eco cluster, borrow line    28 of 30    18 of 20     1, 9, 99, 100
eco lane                    27 of 30    17 of 20     11, 12, 18, 95, 104, 109
==========================  ==========  ===========  ==========================

The eco lane's mutant 18 is the base lane's mutant 17. The other survivors
keep their numbers and reasons from section 3.

4.1 Mutant 23
-------------

Mutant 23 of the eco cluster's draw holds bit 10 of the weight-stage sum at 0
in the run of zeros above the margin's byte (``bound_sum[10]`` in
``zeros_below``, lane 0, bank 1). The sum s is the score of the planes above
the tested one plus the remainder bound, before the margin M is taken off.
The mutant changes a bound exactly when all of the following hold:

* the test follows plane 5 or a lower plane, and the lane's M is not 0,
* the low byte of s is below M, so the margin borrows from bit 8,
* bits 10 to 8 of s read 100.

The borrow then ends at bit 10 in the RTL. In the mutant it runs on through
bit 10 to the next 1 above it, and through bit 23 where there is none, so the
bound comes out 2,048 lower, whatever the upper bits hold. The test's
outcome changes only while the list of 16 is full and the true bound b lies
in T <= b < T + 2,048. The mutant then drops a line that the RTL keeps.

What the ports show depends on the rest of that line's scan:

* If the line would drop at a later test, only its plane reads and the scan
  time fall. Lists, FINISHED, DROPPED and FLAG are unchanged.
* If the line would pass plane 0, its score is at least T + M, above the
  16th entry, so the RTL inserts it. FINISHED of the lane is one lower and
  DROPPED one higher, and the list differs unless 16 lines of higher rank
  follow it. An approximate list shows the loss only for a score of at least
  T_final + M.

FLAG never differs, because the test after the sign plane takes no margin.
With M = 0 the mutant changes nothing, so every run without a margin in lane
0 is blind to it, and in ECO 3 a lane that holds DROP_OFF drops nothing at
all. The other searches in which lane 0 holds a margin (the small search of
``ring``, and the probe and cut searches of the reset runs) either keep
their lists short of 16, so that nothing drops, or hold lines that drop
after the sign plane or plane 6, before any margin applies. In the exact
search of ``drop`` (M = 1) bank 1 of lane 0 held only lines that drop after
plane 5 with any margin, and with M = 1 a kept line meets the pattern at a
test with a chance of 1 in 2,048. The random margin search meets the pattern
by chance alone. The mutant is not equivalent, but no run had reached it.

The exact search now gives line 31 of lane 0, bank 1 an offset half for the
even queries (score 127 P + k, which passes) beside a half that drops after
plane 5 for the odd ones. The testbench chooses the first element of query
0 and the offset k so that s after plane 0 has a low byte of 0 and bits 10 to
8 of 100 for that query, and prints the choice: ``margin: borrow line with
query 0 element 0 at 105, k 137, sum 07a400 after plane 0``. Every threshold
stays at 127 P, fewer than 16 lines of the set still enter each list, and
the busiest bank reads 394 planes instead of 384. The runs simulate 190,750
``clk`` cycles as before. The window on the scan time still fails a margin
from plane 6 (``355 cycles for 394 plane reads``) and from plane 4 (603
cycles). With the mutant, forced on lane 0, bank 1 alone in the simulator,
and in the sign-off command's mutants check, ``drop`` fails with ``BENCH
FAIL margin: beat 5: got score 504571 id a00000 query 0 valid 1 rank 5
reserved 00, expected score 504708 id a0103f query 0 valid 1 rank 5 reserved
00``. With the earlier testbench the mutant survived every run.

The change is a test change alone. ``eco/eco1_tests.patch`` holds the line,
and ``eco/eco2_tests.patch`` and ``eco/eco3_tests.patch`` only move by the
added lines, and ``eco/eco4_tests.patch`` was refreshed to the new line
numbers. The RTL of ``build/eco2/src/rtl`` is byte-identical before and
after, and so are the RTL copies of the grade and of ECO 3. With the borrow
line, the command's gate-level check passed all 24 items on the cluster's
synthesized and final netlists, for the eco revision
(``build/signoff/c_eco_gs_cov``) and for ECO 3
(``build/signoff/cf_eco3_gs_cov``). Coverage stayed at 1,151 of 1,151 lines
and 498 of 499 branches on the eco RTL and at 1,156 and 501 of 502 on the
ECO 3 RTL. The lanes' gate-level checks were not run again.

5 The 1.1 GHz grade
===================

The grade runs the eco revision's testbench and sources unchanged, with the
core clock of the design description at 0.909 ns, which the sign-off command
passes to every run as ``+period_ns``. Every run passes at that period on the
RTL and on both levels' netlists (run 11), with the figures of the eco
revision: 0.992 lines per cycle with nothing dropped, 7.38 and 3.92 with
every line dropped after its sign plane, and one fill beat per cycle. The
throughput per cycle does not depend on the period, so the grade scans 1.09
lines per ns. Coverage and mutants draw the same sites from the same RTL:
the lane's run catches 27 of 30 and 17 of 20, and its six survivors are
those of the eco lane (section 4 and section 3). The check of held
descriptors in ``drop`` and both FLAG checks of section 4 pass at the
grade's period and fail there with mutant 106 and with bank 0's
pass-admitted flop stuck at 1.

The cluster's check at the grade's period draws the eco cluster's sites.
With the borrow line of section 4.1 it catches 28 of 30 and 18 of 20, and its
survivors are mutants 1, 9, 99 and 100 (run ``build/signoff/cf_mutants``).
The clearing writes of ``drop`` take their data from the generator of the
bench data, and the grade's period leaves time for 16 of them instead of 17,
so the exact search draws other queries. It prints ``margin: borrow line with
query 0 element 0 at 68, k 201, sum 07b400 after plane 0``.

6 ECO 3 revision
================

ECO 3 gives bit 8 of each lane's MARGIN to DROP_OFF and changes the
identifiers to 0x5A11 in the lanes and 0x5A02 at the cluster (Sabik-VSE
cluster specification, section 18.9.5). Its testbench and reference model are
the grade's with the changes of ``eco/eco3_tests.patch``, which make applies
after ``eco/eco3_dropoff.patch`` to the ECO 3 copy of the sources alone. The
grade's own runs are therefore unchanged. The twelve runs keep their
plusargs, and every run passes on the ECO 3 RTL with the grade's figures. The
``drop`` run adds ``FIGURE dropoff_lines_per_cycle``. The runs simulate
246,660 ``clk`` cycles together against the grade's 195,725, most of the
increase in ``drop`` (30,488), ``core_reset`` (49,587) and ``random +seed=2
+margin=40`` (34,038). They took 25.4 s in the lane's run and 25.2 s in the
cluster's, against 20.7 s for the cluster's on the same machine before that
run wrote DROP_OFF in mid-scan, below the 40 s that the sign-off command
allows. The machine was shared, and a later run of the cluster's took 28.8 s.

6.1 Checks
----------

The new checks join existing runs, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks of the ECO 3 revision
   * - ``ring``
     - The identifiers among the reset values, and the read-back of Sabik-VSE
       cluster interfaces, section 6.4, in every lane: MARGIN reads 0x01FF
       after a write of 0x01FF, 0x0000 after 0xFE00 and 0x01FF after 0xFFFF
   * - ``drop``
     - A search of 16 queries with DROP_OFF and a margin of 2 to 255 in every
       lane, written before its first pass. A warm set puts every threshold
       at 127 P, and three sets follow whose lines all drop after the sign
       plane, but for two lines of 127 P + k in bank 1 of each lane, with k
       below the lane's margin. The rate over the three sets, from the last
       beat of the first to the first result, lies between 0.97 and 1.0 lines
       per cycle and is judged before any list is compared. The lists are
       compared exactly. Every lane then reads 64 passes, FINISHED equal to
       its lines times 16, DROPPED 0 and FLAG 0, where each of the three sets
       would set every flag without DROP_OFF. Lane 1 of the second set holds
       31 lines a bank against 32 in the first, so that a line count reloaded
       into the pair of a set still being scanned shows in FINISHED
   * - ``random +seed=2 +margin=40``
     - A search with DROP_OFF in one lane over a margin of 255, a margin of
       255 in another lane and up to 40 in the others. Every returned score
       is exact, and every missing vector of lane i scores below
       T_final + M_i or ties T_final, with M_i = 0 in the lane with DROP_OFF.

       Then DROP_OFF written in mid-scan, in a search of four half queries
       over a warm set that holds every threshold at 127 P and two sets of
       lines that drop after the sign plane, lines that read every plane
       and drop after plane 0, and in two lanes three lines a set at
       127 P + k. One lane holds a margin M of 2 to 40 and gets DROP_OFF
       with a margin of 255 once it has dropped lines of set 1. Another
       holds DROP_OFF over a margin of 255 from the start and is cleared to
       a margin of its own right after. Both writes are answered before the
       last fill beat of set 2. The lists are judged by the bound above,
       with M_i the first lane's margin before its write and the second
       lane's after its write. Set 2's line below T + M must be listed in
       every query for the first lane and missing for the second. The first
       lane's DROPPED, read as soon as its write is answered, rises by at
       most 2 by the end of the search, the second's reads 0 before its
       write and above 0 after the search, and FINISHED and DROPPED of every
       lane add up to its lines times the queries. Both lanes' counts must
       show that the writes fell inside their scans.

       Last, a search of one query in which bank 0 of one lane holds four
       lines that drop after the sign plane and every other block 32 lines
       that read every plane. DROP_OFF is written to that lane 120 cycles
       after the last fill beat and answered before the pass can end, and
       its FLAG alone must read 1.

       The bound fails with DROP_OFF taken at each pass's commit or bit 8
       of a write during a search ignored, and with the margin taken at
       each pass's commit. The lines of set 2 fail with a MARGIN write
       ignored during a search or DROP_OFF cleared only between searches,
       the rise of DROPPED when DROPPED counts the test before the gate,
       the sum of the counters when FINISHED does, and the flag when no
       flag is set while DROP_OFF is 1 (section 6.2)
   * - ``core_reset``
     - Ten short core resets, two at each node, ahead of the grade's checks.
       In the first round every lane holds DROP_OFF and a margin before the
       reset, and the first ring access reads the node's ID at once. An error
       reply is accepted only for a request whose header entered the ring up
       to 10 ``ring_clk`` cycles after ``rst_n`` rose, and a read after that
       must return the ID. MARGIN then reads 0 in every lane. In the second
       round the first access reads the ID 10.2 to 10.4 cycles after the rise
       and must be served
   * - ``ring_reset``
     - DROP_OFF in some lanes and not in others, and five ring resets, each
       followed by a read of a node's ID at the third ``ring_clk`` edge after
       release, which must return the ID. MARGIN keeps its value through the
       resets, and a search of one query whose line in each lane drops after
       the sign plane then sets FLAG in the lanes without DROP_OFF alone

The checks of the earlier revisions follow ECO 3 as well. MARGIN reads back
bits 8 to 0 of its last write, and a lane whose write set bit 8 holds
DROP_OFF. The probes before the core reset and the ring reset of section 4
keep their random upper byte and expect no flag in a lane that holds
DROP_OFF. Lane 0 holds it at the probe before the core reset, so lanes 1 and
2 keep the flag checks of the eco revision there. Lanes 0 and 1 hold it at
the probe before the ring reset, and lane 3 keeps them. The bound of the
approximate lists is taken lane by lane, from the largest margin that each
lane held while its DROP_OFF was 0.

The two margin searches of section 4 write bits 15 to 9 at random and bit 8
as 0. A lane with DROP_OFF reads every plane of its lines, and its reads then
hide a margin applied from plane 6 or plane 4 from the scan-time window. In
lane 3 it also lets 17 lines into lists built to take fewer than 16, and the
lists then depend on the order of the scan. With a random bit 8, seed 1 set
DROP_OFF in all four lanes of the exact search, which then dropped no line.

With DROP_OFF set, every line sends a score to the top-k unit. In the
workload run some lines drop at the exact test after plane 0, which saves no
read but saves the score. The workload's data with DROP_OFF in every lane
gave 0.975 lines per cycle over three sets and 0.971 over two, against 0.992
and 0.987 without it, in runs outside the twelve. The ``drop`` run therefore
measures three sets, as the workload run does, and gives 0.973, against the
limit of 0.97 of Sabik-VSE cluster specification, section 8.

The model holds DROP_OFF for each lane, clears it at a core reset, reads it
back in bit 8 of MARGIN and scans the lines of a lane that holds it without a
threshold. It counts finished and dropped lines by lane and gives both
identifiers. Six new unit tests cover the register, exact lists with DROP_OFF
in every lane, the counters and flags of lanes with and without it, the plane
reads, the lane-by-lane bound, and a write of the margin alone that clears
DROP_OFF. The register test of the eco revision now expects 0x01C8 after a
write of 0xA5C8. ``make model-test``, which CI runs, tests the ECO 3
revision's model in ``build/fast/eco3/src/model`` after the base's and the
eco revision's, and all 48 of its tests pass.

6.2 Faults
----------

Each new check was seen to fail on a faulty copy of the ECO 3 RTL. A lane
fault was applied to all four lanes, and every run was repeated on each copy
at the grade's period. The faults and the first failure that each caused in
every run that failed are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Failures
   * - DROP_OFF never gates the drop register
     - ``drop``: ``dropoff_lines_per_cycle 4.519 outside 0.97 to 1.0 (2712
       cycles)``. ``random +seed=2``: ``one lane without drops: query 0: line
       980067 of lane 1, score 127, missing, not below 64 + 0``.
       ``ring_reset``: ``probe after ring resets: FLAG of lane 1 reads 0001,
       expected 0000``
   * - DROP_OFF gates bank 0 alone
     - ``drop``: ``drop off: beat 0: got score 474599 id c00000 ..., expected
       score 474736 id c0207c ...``. ``random +seed=2``: the bound, as above
   * - The survival record of ECO 2 takes the test before the gate
     - ``drop``: ``drop off, cold blocks in every lane: FLAG of lane 0 reads
       0001, expected 0000``. ``ring_reset``: the flag after the ring resets
   * - DROPPED counts the test before the gate
     - ``drop``: ``node 1 register 03 reads 5ee0, expected 0000``.
       ``random +seed=2``: ``drop off in scan: DROPPED of lane 2 rose from 71
       after DROP_OFF was set to 615, by more than 2``
   * - FINISHED counts the test before the gate
     - ``drop``: ``node 1 register 02 reads 0040, expected 0c40``. ``random
       +seed=2``: ``lane 0 counts 28 finished and 388 dropped lines,
       expected 528 in all``
   * - DROP_OFF taken at the commit of each pass instead of at each test's
       S5 stage
     - ``random +seed=2``: ``drop off in scan: query 1: line c810b4 of lane
       2, score 481301, missing, not below 481203 + 20``
   * - Bit 8 of a MARGIN write ignored while a search is open
     - ``random +seed=2``: ``drop off in scan: query 0: line c820a3 of lane
       2, score 521740, missing, not below 521589 + 20``. ``ring_reset``:
       ``node 2 register 06 reads 018e, expected 008e``
   * - A MARGIN write ignored while a search is open
     - ``random +seed=2``: ``drop off in scan: query 0: line c820b9 of lane
       2, below T + M, scanned after DROP_OFF was set, is missing``.
       ``drop``: the margin search. ``ring_reset``: as above
   * - DROP_OFF cleared only between searches
     - ``random +seed=2``: ``drop off in scan: query 0: line c82032 of lane
       0, below T + M, scanned after DROP_OFF was cleared, is listed``.
       ``ring_reset``: as above
   * - The margin taken at the commit of each pass
     - ``random +seed=2``: ``drop off in scan: query 2: line c81034 of lane
       0, score 421283, missing, not below 421132 + 34``
   * - No all-dropped event while DROP_OFF is 1
     - ``random +seed=2``: ``flag across drop off: FLAG of lane 2 reads
       0000, expected 0001``
   * - DROP_OFF read back in bit 9
     - ``ring``: ``node 1 register 06 reads 02ff, expected 01ff``.
       ``core_reset`` and ``ring_reset``: MARGIN of section 4
   * - DROP_OFF written from bit 9
     - ``ring``: ``node 1 register 06 reads 00ff, expected 01ff``. ``drop``:
       the margin window (``1133 cycles for 384 plane reads``), because bit
       9 is written at random there. ``random +seed=2``, ``core_reset`` and
       ``ring_reset`` as well
   * - DROP_OFF kept through a core reset
     - ``core_reset``: ``node 1 register 06 reads 0100, expected 0000``
   * - DROP_OFF cleared by a ring reset
     - ``ring_reset``: ``node 2 register 06 reads 00cc, expected 01cc``
   * - Lane ID 0x5A10
     - ``ring``: ``node 1 register 00 reads 5a10, expected 5a11``.
       ``core_reset``: the read after the error window, as in ``ring``.
       ``ring_reset``: ``ID read in the first cycle after a ring reset, node
       1: ring reply 8000 5a10, expected 8000 5a11``
   * - Cluster ID 0x5A01
     - The same three runs, at node 0
   * - The core side keeps its reset flag for 63 ``clk`` cycles instead of 15
     - ``core_reset``: ``ID read after the error window of a core reset:
       error reply from node 0 to a request sent 10.3 ring_clk cycles after
       rst_n rose``
   * - The pair 1 line count of a bank loads at every descriptor (mutant 110
       below)
     - ``drop``: ``node 2 register 02 reads 0c11, expected 0c20``, for
       either bank

The checks of section 4 still catch their faults on the ECO 3 RTL. A margin
from plane 6 fails the margin window of ``drop`` (351 cycles for 384 plane
reads), a flag kept through a core reset fails ``core_reset`` in lane 1, and
a flag cleared by a ring reset fails ``ring_reset`` in lane 3. Three faults
planted in a copy of the model each fail some of its new unit tests:
DROP_OFF ignored in the scan (four tests), kept through a core reset (two)
and read back in bit 9 (two).

6.3 Mutants and coverage
------------------------

The mutants check of the ECO 3 cluster draws no mutant in the ECO 3 logic.
Its draw moved by one site in the control logic, because ECO 3 rewrote the
line of the drop test, and it took in mutant 110, lane 1's pair 1 line count
loaded at every descriptor. That mutant survived the first run of the check,
because every run gave lane 1 the same line count in consecutive sets. The
count change in the ``drop`` run's DROP_OFF search kills it. Mutants 98 and
99 are mutants 99 and 100 of the grade's draw, and mutants 1, 9 and 23 keep
their numbers, all with the reasons of sections 3 and 4. The borrow line of
section 4.1 kills mutant 23 here too, in ``drop`` (run
``build/signoff/cf_eco3_mutants``). At the grade's period the search draws
the queries of section 5 and prints ``margin: borrow line with query 0 element 0
at 68, k 201, sum 07b400 after plane 0``. The mutant fails it with ``BENCH
FAIL margin: beat 2: got score 508836 id a010e5 ..., expected score 508836
id a0103f ...``. The results are given in the following table.

=======================  ==========  ===========  =============================
Run                      All         Control      Survivors
=======================  ==========  ===========  =============================
first                    27 of 30    17 of 20     1, 9, 23, 98, 99, 110
with the count change    27 of 30    18 of 20     1, 9, 23, 98, 99
with mid-scan writes     27 of 30    18 of 20     1, 9, 23, 98, 99
with the borrow line     28 of 30    18 of 20     1, 9, 98, 99
=======================  ==========  ===========  =============================

The mutants check of the ECO 3 lane was run with the command that the
configuration gives, ``signoff run signoff/lane_fast_eco3.toml --only
lock,design,bench,mutants -j 3`` (run ``build/signoff/lf_eco3_mutants``).
The command runs it as for the grade's lane, through the cluster's testbench
with the lane tested where it stands, and it passed with 27 of 30 and 17 of
20. Its draw holds no mutant in the logic of ECO 3: none in DROP_OFF's
register, the drop gate, the read-back of bit 8 or the identifiers. It
differs from the grade lane's draw in one control site. The grade's mutant
94, the comparison of the drop test stuck at 1, left the draw with the
rewritten line. The grade's mutants 95 to 109 move down by one, and the new
mutant 109 (``qload_valid_q`` stuck at 1) is caught by ``short``. The six
survivors are sites of the eco and grade lanes, as the following table
shows, and keep the reasons of section 3. Run again with the borrow line
(``build/signoff/lf_eco3_mutants_borrow``), the check gave the same
verdicts.

============  ========  =========  ==============================================
ECO 3 lane    Eco lane  Base lane  Change
============  ========  =========  ==============================================
11            11        11         reply toggle bit of the ring-side synchronizer
                                   inverted
12            12        12         core reset synchronizer's second flop not
                                   reset
18            18        17         reset value of ``issue_q[6]`` in bank 0
94            95        95         ``ring_pending`` does not hold itself
103           104       104        reply toggle changes on an access in the
                                   first cycle of a core reset
108           109       109        ``processed`` ignores ``valid_q[6]`` in bank
                                   0
============  ========  =========  ==============================================

The same check of the ECO 4 lane (``signoff/lane_fast_eco4.toml``) could
not run before ``eco/eco4_tests.patch`` existed (run
``build/signoff/lf_eco4_mutants``). The ECO 4 copy of the sources then
carried the ECO 3 testbench, which expects the ECO 3 identifiers. The bench
check failed ``core_reset``, ``ring_reset`` and ``ring`` (``BENCH FAIL node 0
register 00 reads 5a03, expected 5a02`` in ``ring``), and the mutants check
stopped with ``error run: with no mutant on, run test=core_reset of
vse_cluster_tb does not pass on the RTL as Yosys reads it``, because the
command requires every run to pass with no mutant on before it judges any.
With the ECO 4 testbench it passed with 27 of 30 and 17 of 20 (run
``build/signoff/lf_eco4_mutants_tests``). Its draw is the ECO 3 lane's, site
for site, and holds no mutant in the logic of ECO 3 or of ECO 4 (the two
delayed copies of DROP_OFF). Its survivors are the six of the table above,
with the same numbers.

Coverage reaches 1,156 of 1,156 lines and 501 of 502 branches, before and
after the writes in mid-scan were added. The arm not reached is the one of
the grade: a threshold broadcast in the cycle of a commit to the same slot.

With the writes in mid-scan, the sign-off command's bench, gate-level,
coverage and mutants checks of ``cluster_fast-eco3`` were run again, one at
a time, and its gate-level check of ``lane_fast-eco3``. Each passed: the
twelve runs on the synthesis and final netlists of both levels of run 15
(24 of 24 items at each level), the line and branch figures above, and the
mutant counts of the last row. The netlists and the draw did not change.

6.4 Not checked
---------------

The cycle of a ring write is not visible at the ports, so a DROP_OFF write
in mid-scan is judged by its outcomes alone. On the RTL, DROPPED does not
rise at all after the read that follows the write, because a drop reaches
the counter three cycles after its test and a ring request takes about 88
core cycles, so the two tests that Sabik-VSE cluster specification, section
18.9.5, allows are never seen. The flag search rests on the RTL's commit 14
cycles after the last fill beat, which puts the four drops some 130 cycles
ahead of the write. Its upper limit, 260 cycles after that beat, follows
from the interfaces. The sum of FINISHED and DROPPED is not stated in the
documents. The testbench takes it from the two counters' definitions and
from the rule that a drop the register does not take is a finished line.

A clearing write lets the tests of the next two core cycles drop against the
margin held before it, because a test takes the margin in its S3 stage and
DROP_OFF in its S5 stage. Section 18.9.5 counts only margins held while
DROP_OFF was 0, and the RTL breaks that bound. With seeds other than 2 the
search with the clearing write fails its bound on the RTL, at seeds 21 and
33 of seeds 1 to 40 in Verilator, where the sign-off command runs the
testbench, and at 17, 21, 33 and 35 in the simulator (``drop off in scan: query 1: line c810bc of lane 2, score 516800, missing,
not below 516636 + 24`` at seed 21). In each case a line at 127 P + k was
dropped against the margin of 255 by one of the first two tests after the
write. Seed 2 drops only lines below T there. The fault stays in the ECO 3
revision as its erratum, and ECO 4 fixes it in the hardware (section 8).
``make seed-sweep-eco3`` repeats the sweep on the ECO 3 sources.

DROP_OFF set in some lanes only is checked against
the lane-by-lane bound, not against exact lists, which the specification
does not promise there. The clearing of DROP_OFF by a core reset is seen
through MARGIN's read-back alone. The rate of the DROP_OFF search exceeds its
limit by 0.003. The seed sweep of the clearing write was run outside the
twelve runs, and seed 21 fails the same way in the simulator when run again
from the patched sources. The mutants check of the ECO 3 lane draws no
mutant in the logic of ECO 3 (section 6.3), so that logic is judged by the
faults of section 6.2 alone.

7 Four-state reset check
========================

``tests/reset_x_tb.sv`` starts the cluster from unknown values in the
simulator and holds both resets for 40 ``clk`` cycles. From the sixth edge of
each clock on, no control output may be unknown, at the ports or at the
lanes' pins toward the cluster, and no port may offer a transfer in reset.
After the release it reads the cluster's ID through the ring, then runs a
search of three queries over two sets and compares every result beat with a
list computed in the testbench. ``make reset-check`` runs it on the RTL and
on the final netlists of both levels, which run from unknown values with the
kit's cell models.

The cluster's ID changes with the revision, so the testbench takes the
expected value as ``+block_id=HHHH`` and fails at time 0 without it. The make
rule reads ``BLOCK_ID`` from the ``vse_cluster_regs.sv`` among the RTL that
it is given (``CHECK_RTL``), and ``RESET_ID`` can set it instead. The spare
ECO revisions call the same rule with their own RTL, so the ECO 3 revision
no longer runs an edited copy of the testbench, and ECO 4 needs none.

The check was run on each revision's RTL and on the final netlists that the
last whole build left, linked into the build folder unchanged, with no flow
stage run (``make reset-check CHECKS=build/checks/NAME`` with the netlists
and RTL of each revision). The ECO 4 netlists were those of a build in
progress. Each run judged 3,821 core and 760 ring samples and 48 result
beats, with the results given in the following table.

================  ==========  ====  ========
Revision          ID          RTL   Netlists
================  ==========  ====  ========
base              0x5A01      PASS  PASS
eco               0x5A01      PASS  PASS
1.1 GHz grade     0x5A01      PASS  PASS
ECO 3             0x5A02      PASS  PASS
ECO 4             0x5A03      PASS  PASS
================  ==========  ====  ========

``make reset-id-test`` runs the testbench on the RTL once with the lowest bit
of the ID inverted and once without the plusarg. Both runs must fail, the
first on the ID read alone. On the base RTL they fail with:

* ``reset_x_tb: wrong reply to the ring read: header 8000 data 5a01,
  expected data 5a00 at 540.370 ns``
* ``reset_x_tb: no expected cluster identifier given (+block_id=HHHH) at
  0.000 ns``

``make reset-check-test``, in which the query loader's wait flag keeps no
reset, still fails with ``query_tready`` unknown in 4,471 samples.

8 ECO 4 revision
================

ECO 4 holds each lane's drop test off for two more core cycles after a
MARGIN write that clears DROP_OFF, so that no test drops against a margin
that it took while DROP_OFF was 1, and it changes the identifiers to 0x5A12
in the lanes and 0x5A03 at the cluster (Sabik-VSE cluster specification,
section 18.10). Its testbench and reference model are those of the ECO 3
revision with the changes of ``eco/eco4_tests.patch``, which make applies
after ``eco/eco4_drop_hold.patch`` to the ECO 4 copy of the sources. The
ECO 3 revision keeps its own bench, without those changes, and every one of
its twelve runs still passes on the ECO 3 RTL (run ``cf_eco3_rtl_r2``, and
the release run of run 19).

The checks of the earlier revisions are kept. Two short runs of the ECO 3
revision share one simulation in ECO 4 (``+test=short +next=onequery``,
where ``+next`` names a test that follows the first), and the entry this
frees runs the random margin run at seed 21, at which the ECO 3 RTL breaks
the bound of the list (section 6.4). The runs are listed in the following
table with the ``clk`` cycles that they simulate.

======================================  ==============  ==============
Run                                     ECO 3           ECO 4
======================================  ==============  ==============
``random +seed=2 +margin=40``           34,038          49,939
``random +seed=21 +margin=40``          not a run       51,358
``short``, then ``onequery``            6,902, 8,054    14,548
``core_reset``                          49,587          57,257
other eight runs                        148,090         148,090
all twelve                              246,671         321,192
======================================  ==============  ==============

In run ``cf_eco4_rtl_r2`` the twelve runs took 21.3 s together in
Verilator, against 16.3 s for the ECO 3 revision in run ``cf_eco3_rtl_r2``
just before it on an idle machine, within the 40 s that the design
description gives the runs. The bench checks took 48.3 s and 35.5 s, the
build of the bench included, and the design checks before them 15 s and
5 s. The bench check of ECO 4 took 41.3 s in an earlier run on a machine
with a load of about 6, so most of the difference lies in the build and not
in the runs.

8.1 Checks
----------

The new checks join existing runs, as the following table shows. Every run
of ``random`` with ``+margin`` makes the first two, so they are made at
seeds 2 and 21 and in the seed sweep of section 8.4.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks of the ECO 4 revision
   * - ``random +seed=2 +margin=40``, ``random +seed=21 +margin=40``
     - Drop hold. Sixteen half queries over a warm set that puts every
       threshold at 127 P. In one lane each bank holds seven lines of
       127 P + k, one for each context, with k from 1 to 190, which a
       margin of 255 drops by plane 5 and a margin of 0 keeps. The other
       lanes hold lines that drop after the sign plane. The lane starts with
       DROP_OFF over a margin of 255, and while it scans, its MARGIN is
       written to 0x000 and back to 0x1FF in turn, four clearing writes in
       all, answered before 896 cycles after the last fill beat, the least
       time that the lane's 16 passes of 56 plane reads a bank can take.
       The lane's banks test planes 5 to 0 in three of every four cycles.
       The results are held until the lane's DROPPED has been read, which
       must be 0. The lists must then be exact, the lane must count 224
       finished lines, each other lane 1,024 dropped lines, and FLAG must
       read 1 in the other lanes and 0 in this one.

       DROP_OFF over sign planes. One half query. In set 1 both banks of
       one lane hold lines that drop after the sign plane, and every other
       block long lines. The lane holds DROP_OFF, which is cleared 50 cycles
       after the last fill beat, while its sign-plane tests are in flight.
       Its first lines have by then read every plane and finished, so it
       must count finished lines of set 1 as well as dropped ones, and its
       FLAG must read 0. A second lane then gets DROP_OFF, answered before
       the pass can end, and its DROPPED, read as soon as the write is
       answered, may rise by 2 at most and must be above 0, with finished
       lines of set 1 after it. FINISHED and DROPPED of every lane add up
       to its lines
   * - ``core_reset``
     - A core reset alone in mid-scan while every lane holds DROP_OFF. A
       search of two queries over a warm set and a set of lines that drop
       after the sign plane is queued during the reset, so that its first
       query beat is offered in the first cycle after the release. Every
       lane must count 8 finished and 128 dropped lines, every FLAG must
       read 1, the lists must be exact, and MARGIN must read 0. The port
       and ring monitors of section 1 judge every output known after the
       reset
   * - ``ring``, ``core_reset``, ``ring_reset``
     - The identifiers 0x5A12 and 0x5A03 wherever the earlier revisions
       read theirs, among them the first ring access after each core reset
       and after each ring reset (section 6.1)

8.2 Model
---------

The model takes a MARGIN write made during a search together with the core
cycle at whose end the register takes it, and a search takes the cycle of
each test's S5 stage. A test uses the margin of its S3 stage, two cycles
earlier, and is held off when DROP_OFF was 1 in any cycle from its S3 to its
S5 stage. A held test drops nothing, so its line goes on to its next plane
or finishes, and the counters and the flag follow the drops as made. A
write between searches applies from the first test, as before, and a core
reset clears the writes. MARGIN reads back the value written last.

Six new unit tests place a test at every cycle around a write: a clearing
write with a new margin of 255 and of 0 on a line of 127 P + k, a clearing
write over a sign-plane test with the flag, a held last test that finishes,
a setting write, the margin byte alone raised and lowered, and the read-back
and a core reset. The identifier test expects 0x5A12 and 0x5A03. ``make
model-test`` runs the ECO 4 copy's tests after the ECO 3 copy's, and all 54
pass.

8.3 Faults
----------

Each new check was seen to fail on a faulty copy of the ECO 4 RTL, on which
every run of the bench was repeated in the simulator. The new tests of
``random`` follow the ECO 3 revision's, which catch some faults first, so
each fault was also run on a copy of the bench that makes the new tests
first. The faults and the first failure of each are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Failures
   * - ECO 3 RTL, with the ECO 4 bench
     - ``random +seed=2``: ``drop hold: DROPPED of lane 3 reads 12, but
       every line scores above T and DROP_OFF held every margin above 0``
       in the simulator, and the same with 10 lines in Verilator. At seeds
       1 to 40 in the simulator the drop hold fails at each of the 36 seeds
       that reach it, with 8 to 14 lines dropped, and seeds 17, 21, 33 and
       35 fail the bound of section 6.1 before it
   * - The second delayed copy missing
     - ``random +seed=2``: ``drop hold: DROPPED of lane 3 reads 8, ...``.
       ``random +seed=21``: the bound of section 6.1. With the new tests
       first, seed 21 gives ``DROPPED of lane 3 reads 6``
   * - The copies taken from bit 8 of a MARGIN write instead of DROP_OFF
     - ``random +seed=2``: ``drop hold: DROPPED of lane 3 reads 12, ...``.
       ``random +seed=21``: the bound
   * - The copies loaded only by a MARGIN write
     - ``random``: ``drop off in scan: query 0: line c82032 of lane 0,
       below T + M, scanned after DROP_OFF was cleared, is listed``, and
       with the new tests first ``drop off over sign planes: lane 2
       finished 68 and dropped 0 lines, so DROP_OFF was not cleared in its
       scan``. ``ring_reset``: ``probe before ring reset: FLAG of lane 3
       reads 0000, expected 0001``
   * - DROP_OFF and its copies reset by the ring reset instead of the core
       reset
     - ``core_reset``: ``node 1 register 02 reads 0088, expected 0008``,
       every line of the search after the reset finished. ``ring_reset``:
       ``node 2 register 06 reads 00cc, expected 01cc``
   * - Bank 1's drop register not gated
     - ``drop``: the DROP_OFF search of section 6.1. ``random``: the lane
       with DROP_OFF alone, and with the new tests first ``drop hold:
       DROPPED of lane 2 reads 61, ...``
   * - Lane ID 0x5A11
     - ``ring``: ``node 1 register 00 reads 5a11, expected 5a12``.
       ``core_reset``: the read after the error window. ``ring_reset``: ``ID
       read in the first cycle after a ring reset, node 1: ring reply 8000
       5a11, expected 8000 5a12``
   * - Cluster ID 0x5A02
     - The same three runs, at node 0

The check of the setting write was seen to fail on a copy of the bench that
makes it first, with bank 1's gate removed: ``drop off over sign planes:
DROPPED of lane 1 rose from 42 after DROP_OFF was set to 46, by more than
2`` at seed 2. Two faults passed every run: the copies alone reset by the
ring reset, and the copies with no reset. Each copy takes DROP_OFF every
cycle, and the core reset clears DROP_OFF, so both copies are 0 two cycles
after a core reset begins, long before the first test of the next search,
and no output was unknown in the simulator's four states. The first differs
from the RTL only in the two cycles after a ring reset that meets a clearing
write, which no port can place.

Four faults planted in a copy of the model each fail some of the new unit
tests: DROP_OFF judged in the S5 cycle alone, as on ECO 3 (four tests), the
margin taken in the S5 cycle (two), a held sign-plane test that still
drops (two, and three of the ECO 3 revision), and DROP_OFF kept through a
core reset (one, and two of the earlier revisions).

8.4 Seed sweep
--------------

``make seed-sweep-eco4`` runs the random margin run of the ECO 4 copy at
seeds 1 to 40 in Verilator, where the sign-off command runs the bench, and
in the simulator, and fails when any seed fails or gives no verdict.
``make seed-sweep-eco3`` does the same on the ECO 3 copy with its own
bench. The sweep runs outside CI. Its results are given in the following
table.

============  ==========  ============  ======================
Revision      Simulator   Seeds passed  Seeds failed
============  ==========  ============  ======================
ECO 4         Verilator   40 of 40      none
ECO 4         simulator   40 of 40      none
ECO 3         Verilator   38 of 40      21, 33
ECO 3         simulator   36 of 40      17, 21, 33, 35
============  ==========  ============  ======================

The sweep of ECO 4 took 2 min 30 s for both simulators, and that of ECO 3
1 min 57 s, on an idle machine. Every failure on ECO 3 is the bound of the
search with the clearing write, as in section 6.4 (``drop off in scan: query
1: line c810bc of lane 2, score 516800, missing, not below 516636 + 24`` at
seed 21 in both), and ECO 3's sweep target exits with an error.

8.5 Netlists, coverage and mutants
----------------------------------

The sign-off command's gate-level, coverage and mutants checks of
``cluster_fast-eco4`` and ``lane_fast-eco4`` were run one at a time on the
sources of section 8.1, with the synthesis and final netlists that the ECO 4
stage wrote at both levels for run 18, linked into the build folder
unchanged (runs ``cf_eco4_gatesim_r2``, ``cf_eco4_coverage_r2`` and
``cf_eco4_mutants_r2`` at the cluster, and ``lf_eco4_gatesim_r2``,
``lf_eco4_coverage_r2`` and ``lf_eco4_mutants_r2`` at the lane). Every
check passed. Their figures are given in the following table.

==================  ========================  ========================
Check               Cluster                   Lane
==================  ========================  ========================
gate level          24 of 24 items, 224 s     24 of 24 items, 233 s
lines               1,161 of 1,161            500 of 500
branches            503 of 504                188 of 189
mutants, all        28 of 30                  27 of 30
mutants, control    18 of 20                  17 of 20
==================  ========================  ========================

The gate-level items are the twelve runs on each netlist, each from three
random starts and from all ones. The branch arm not reached at either level
is the grade's: a threshold broadcast in the cycle of a commit to the same
slot.

Neither draw holds a mutant in the logic of ECO 4, the two delayed copies,
their OR and the identifiers. The cluster's survivors are mutants 1, 9, 98
and 99, with the reasons of sections 3 and 6.3. Mutant 23 (section 4.1) is
caught by ``drop``, and was caught by the run at seed 21 as well in a run
of the check made before the borrow line was added. The lane's survivors
are those of the ECO 3 lane, with its numbers (section 6.3). The same
checks were run once before the borrow line, with the same verdicts and the
same survivors.

8.6 Not checked
---------------

The cycle of a ring write is not visible at the ports, so the two cycles in
which a clearing write holds the drop test off are judged by outcomes that
hold wherever the write falls. A sign-plane test held off at the very start
of a pass keeps its bank's block from setting the flag only when every
earlier test of the pass ran with DROP_OFF at 0, which needs the write within
two cycles of the pass's first test. No port can place that, so the rule is
checked in the model's unit tests alone, and the bench's DROP_OFF-over-sign-
planes check holds for any cycle of the write within the pass. In the same
way a setting write that applies one or two cycles late, as the carried-bit
design of Sabik-VSE cluster specification, section 18.10.2 would, is not
seen: the drops of those cycles reach DROPPED long before the read that
follows the write.

The drop hold check catches a fault of the clearing write only where the
two cycles after some write hold a test of planes 5 to 0 in flight, about
three writes in four. The ECO 3 RTL failed it at every seed that reached it,
but a fault that hits one of the two cycles alone is caught less surely. The
check rests on the RTL's ring latency, in that the seven writes must be
answered before 896 cycles after the last fill beat, and fails where they
are not. The DROP_OFF-over-sign-planes check rests on the RTL's commit 14
cycles after the last fill beat and fails where no line of set 1 finished
before the clearing write.

Neither mutants draw holds a site of ECO 4's logic, which is judged by the
faults of section 8.3 alone. The seed sweep covers the random margin run
alone.
