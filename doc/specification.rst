===============================
Sabik-VSE cluster specification
===============================

1 Design
========

Sabik-VSE is the scan cluster of a near-memory vector search accelerator,
which carries 16 clusters, one beside each memory channel. A cluster holds up
to 16 int8 queries of 128 dimensions and scores the blocks of int8 vectors
that the memory controller of the channel writes into it. Each vector (a line)
is read one bit plane at a time, most significant plane first, and is dropped
as soon as its best possible final score can no longer enter the list of the
16 best lines of its query. The ports, stream formats, register maps and reset
outcomes are specified in Sabik-VSE cluster interfaces.

The design has two levels, named as in the following table in every file,
configuration and report.

=======  ===============  ===================================  ==========  =================
Level    Module           Placed                               Estimate    Planned (run 07)
=======  ===============  ===================================  ==========  =================
lane     ``vse_lane``     four times, as a hardened partition  25,000      25,180
cluster  ``vse_cluster``  once, as the top                     15,000      33,625 of its own
=======  ===============  ===================================  ==========  =================

The cluster places 134,345 cells, 38,647 of them unique logic from
synthesis, and 18 SRAMs, against the first estimate of 115,000 and 40,000.
Section 17 gives the planned size by class and unit and what makes the top
larger than estimated. It is built in the ASAP7 PDK for a 1.0 GHz core clock.

2 Arithmetic
============

2.1 Plane storage
-----------------

A line and a query each hold 128 int8 elements. Both are kept as eight
128-bit planes, where bit ``d`` of plane ``m`` is bit ``m`` of element ``d``
in two's complement. Plane 7 is the sign plane. Lines arrive on the fill port
already in planes (Sabik-VSE cluster interfaces, section 4.1). Queries arrive
as bytes and are turned into planes by the loader.

2.2 Plane product
-----------------

The score is the bit-serial inner product of Quark: An Integer RISC-V Vector
Processor for Sub-Byte Quantized DNN Inference, Section III-A, Eq. (1), made
signed by a weight of -2^7 on the sign plane of the line and on the sign plane
of the query. With line planes L(m), query planes Q(n), w(7) = -1 and
w(i) = +1 for i below 7::

    score = sum over m, n of  w(m) w(n) 2^(m+n) popcount(L(m) AND Q(n))

A bank reads one line plane per cycle and forms its plane product::

    p(m)  = sum over n of  w(n) 2^n popcount(L(m) AND Q(n))

p(m) is the sum of the query elements at the positions where plane ``m`` of
the line holds a 1. It therefore lies between the sum of the query's negative
elements (at least -128 x 128 = -16,384) and the sum of its positive elements,
called P (at most 127 x 128 = 16,256).

2.3 Accumulator
---------------

The accumulator runs from the sign plane down::

    a(7)  = -p(7)
    a(m)  = 2 a(m+1) + p(m)        for m = 6 to 0

After plane ``m`` the partial score is a(m) 2^m, and a(0) is the score. A
bank keeps the partial score itself rather than a(m), adding p(m) shifted left
by ``m``, which gives the same values. The largest score is 2^21 = 2,097,152
(every element -128 in both), and the smallest is -128 x 127 x 128 =
-2,080,768.

2.4 Remainder bound and drop test
---------------------------------

The planes still to come after plane ``m`` have positive weight, and each
plane product is at most P, so they can add at most::

    R(m)  = P (2^m - 1)

P is computed once, when the query is loaded. The drop test after plane ``m``
is::

    a(m) 2^m + R(m)  <  T

where T is the score of the 16th entry in the list of the query. While a list
holds fewer than 16 entries its query has no threshold and no line drops. R(0)
is 0, so the test after plane 0 is exact, and a line that passes it is sent to
the list. Each element adds to the left side its query element times a value
between -128 and 127, and the left side therefore stays within the range of a
score.

The widths follow from these ranges, as the following table shows.

===========================  =========================  =====================
Quantity                     Range                      Width
===========================  =========================  =====================
plane product p(m)           -16,384 to 16,256          16 bits, signed
first accumulator a(7)       -16,256 to 16,384          16 bits, signed
P                            0 to 16,256                14 bits
remainder R(m)               0 to 2,064,512 (R(7))      21 bits
score, partial score, test   -2,080,768 to 2,097,152    24 bits, signed
T                            as a score                 24 bits, signed
===========================  =========================  =====================

A score needs 23 bits and is carried in 24.

2.5 Lists
---------

A list is ordered by score, the higher first, and between equal scores by
vector ID, the lower first. A line enters if the list is not full or if it
ranks above the 16th entry. Because the drop test is strict and the order is
total, a line that ties the 16th score reaches the list, which compares its
ID. The final list is therefore the exact top 16 of every line
scanned against the query, whatever order the lanes finish in, and the
reference model and the testbench compare lists exactly.

3 Search
========

3.1 Phases
----------

A search runs through query load, fill and scan, end of scan and result
output (Sabik-VSE cluster interfaces, section 1). Scanning starts when the
batch is complete and the first block set is held by every lane. Results are
sent after the last score of the search has been inserted.

3.2 Passes
----------

A pass scans one block set against one query, in the order given in Sabik-VSE
cluster interfaces, section 8.1. Each lane has two query slots, and pass ``p``
uses slot ``p mod 2``, and one slot is loaded while the other scans. A line
context carries its query number, slot and memory pair. A bank therefore moves
on to the next pass and the next block set without draining.

The top-k unit keeps a threshold table with T and a valid bit for each of the
16 queries. Each T sent to the lanes carries a query number, and a slot takes
only a T that matches its query. The loader sends the current T of a query
with its planes and P, and the slot takes it from the word that commits it,
merged with any broadcast of the same cycle (Sabik-VSE cluster interfaces,
section 8.4). A reloaded slot thus cannot test against the threshold of the
query that held it before.

Loading a query clears the valid bit of its threshold. A new batch reuses the
numbers 0 to 15, and this keeps a query from inheriting the threshold of an
earlier query with the same number.

The top-k unit holds two lists. Lists follow their query. When the next pass
uses a query whose list is already held, as in a batch of one or two queries,
the list stays in place with no save or restore, so a batch of one query over
many sets loses nothing. Otherwise the list of the finished pass is saved to
the result buffer only if an insertion changed it, and the list of the next
query is restored only if it was saved since that query was loaded. A list
that was not saved starts empty, and no unwritten SRAM word can become a
threshold. A save or a restore takes 16 result-buffer cycles.

3.3 Block sets
--------------

A block set holds one block of up to 32 lines for each read bank of each
lane, 256 lines at two banks. Each block carries its line count and base
vector ID, and the scheduler admits only lines below the count, so a short
last set is scanned without stale lines. A set starts only when all four lanes
hold it.

A lane scans one memory pair while the other fills. The first pass of a set
switches the lane to the other pair, and a pair returns to filling once a pass
of a newer set has been committed on the other pair and no committed pass
still uses it. A pass stays committed until its end-of-pass marker, which
follows the last line of the pass out of the pipeline, so no context still
reads a freed pair. The cluster counts the free pairs of each lane and holds
back a descriptor for a lane that has none (Sabik-VSE cluster interfaces,
sections 4.4 and 8.2).

The memory controller must complete every lane's packet of block set ``s``
before it sends any beat of set ``s + 1`` (Sabik-VSE cluster interfaces,
section 4.2). The cluster does not check the order, but it holds back a
descriptor for a lane that already has its packet of the open set, and every
later beat waits behind it. Because no beat can be withdrawn under
AXI4-Stream, a controller that breaks the order leaves the rest of set ``s``
queued behind the held descriptor, and the cluster waits for good.

The fill port's end-of-scan mark (Sabik-VSE cluster interfaces, section 4.3)
closes the last set. A lane cut off inside its packet is padded with zero
beats, and a lane that has no packet of that set is given an empty one, a
lone descriptor with both line counts 0. The set then starts like any other.
The search ends when every set has been scanned against every query, and
results are sent after the last score is inserted.

4 Units
=======

Each unit is a module of its own, and SRAMs, clock gates and synchronizers sit
behind wrappers. The top-k unit and the fill distributor, with the score
queues and pipeline registers toward the lanes, form the hub at the inner
corner of the L. The units of each level are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Level
     - Unit
     - Function
   * - lane
     - read scheduler
     - Seven line contexts per bank, one plane read per bank per cycle,
       admission below the block's line count, drop and finish, score-port
       reservation.
   * - lane
     - bank datapath, one per read bank
     - Scan-SRAM select, AND with the eight query planes, weighted population
       count, accumulator, remainder bound and drop test.
   * - lane
     - query store
     - Two slots of 1,024 plane bits with query number, P and T.
   * - lane
     - fill writer
     - Writes fill beats into the filling memory pair, hands a full set to the
       scheduler, reports freed pairs.
   * - lane
     - score port
     - 16-entry queue of finished lines and end-of-pass markers toward the
       hub, sent against credits.
   * - lane
     - ring node
     - Ring stage on ``ring_clk`` and the lane's registers on ``clk`` behind
       the crossing.
   * - cluster
     - query buffer and loader
     - Receives queries, writes them as planes into the query buffer, computes
       P, loads lane slots with planes, P and T, steps passes and block sets.
   * - cluster
     - top-k unit
     - Two sorted 16-entry lists, one insertion per cycle, threshold table of
       all 16 queries, T broadcast tagged with its query number.
   * - cluster
     - fill distributor
     - Routes each fill beat to the lane named by ``fill_tdest``, keeps the
       fill credits of each lane, holds back descriptors that cannot go yet,
       closes the last set at the end-of-scan mark.
   * - cluster
     - result writer
     - Saves changed lists and restores saved ones in the result buffer,
       streams the results.
   * - cluster
     - ring node
     - Ring entry and exit, cluster registers.

5 Bound loop
============

The loop from a plane's read issue to the issue of the same line's next plane
is seven cycles. Each bank interleaves seven line contexts, so a bank starts
one plane read every cycle while it has lines. The stages are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Stage
     - Cycle
     - Work
   * - S0 issue
     - t
     - The scheduler picks the bank's next ready context and drives the
       address (8 x line + plane).
   * - S1 read
     - t+1
     - SRAM access, 218 ps from clock to output in the typical view and 240 ps
       with its 10% derate (estimate), scan-SRAM select, plane registered.
   * - S2 count
     - t+2
     - AND with the eight query planes and the first carry-save levels.
   * - S3 weight
     - t+3
     - Rest of the weighted population count, p(m) registered.
   * - S4 accumulate
     - t+4
     - Partial score a(m) 2^m and bound a(m) 2^m + R(m) registered. R(m) is
       formed from P in S2 and S3.
   * - S5 test
     - t+5
     - Drop test against the T of the context's slot.
   * - S6 update
     - t+6
     - Context marked ready, dropped or finished. A freed context takes the
       next line.

A finished line needs a score-port entry. The scheduler reserves one when it
starts the read of the last plane of a line and releases it if the line drops,
so no score is lost when the hub falls behind. An end-of-pass marker claims
its entry first, and then the banks in order. A context that finds no free
entry skips its issue cycle and tries again one round later, and the other
contexts of the bank go on. Sixteen entries cover the 14 lines that the two
banks of a lane can finish in one seven-cycle round.

6 Threshold path
================

A finished score must change the T seen by all four lanes within 8 cycles
when no other lane competes. The path of the RTL is given in the following
table. It takes the whole 8 cycles, so no register can be added on the way,
at the corner of the L or elsewhere, without missing the limit.

=====  =====================  ==============================================
Cycle  Place                  Event
=====  =====================  ==============================================
0      lane S5                last-plane test passed, result registered
1      lane S6                score written into the score-port queue
2      lane score port        output register, score leaves the lane
3      hub                    arrival register
4      top-k unit             input register
5      top-k unit             insertion, list, table and broadcast registered
6      lane                   ``thr_`` input register
7      lane query store       threshold of the slot registered
8      lane S5                first drop test with the new T
=====  =====================  ==============================================

7 Memories
==========

Every SRAM is one of the kit's fakeram macros, single-ported, with pins on
one edge on M4, a typical Liberty view and no layout. Timing through them
carries a 10% derate, and figures below that rest on their views are
estimates. ``fakeram7_64x256`` ships no simulation model, and the project
supplies one behind its wrapper. The memories and their word layouts are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 13 9 48

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Word layout
   * - lane block SRAM
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4 per lane
     - One block of 32 lines. Word 8 l + m is plane m of line l, with bit d
       holding bit m of element d.
   * - query buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - Word 4 q + w holds planes 2w (bits 127:0) and 2w + 1 (bits 255:128) of
       query q.
   * - result buffer
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - Word 16 q + r is rank r of the saved list of query q, in the result
       format (Sabik-VSE cluster interfaces, section 5) with the query and
       rank fields 0. An empty entry is saved as 0.

A lane's SRAMs form two memory pairs, pair ``k`` being SRAM ``k`` of each
bank. A pair is either filled or scanned, never both, because the macros have
one port. P of each query, the saved flag of each list and the threshold table
are held in flops.

8 Throughput
============

With nothing dropped, the eight banks finish one line per cycle between them.
With every line dropped after its sign plane, each context frees after one
plane and each bank takes a new line every cycle, eight for the cluster. The
fill port brings 256 lines in 1,028 beats, about a quarter of a line per
cycle, and each line is scanned once per loaded query. With fill running the
rate is therefore at most 0.25 lines per cycle times the number of queries
loaded. A line counts once for each query it is scanned against, whether it
finishes or drops. Each rate is taken from the first plane read to the last.
The testbench sees no read, so it takes each rate over a window between two
port events, chosen so that a figure can fall below the rate but never
exceed it.

The targets and the testbench runs that measure them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Case
     - Lines per cycle
     - Run and figure
   * - Nothing dropped, 16 queries, two or more sets, fill running
     - 1.0 (limit 0.97)
     - ``+test=workload``, ``FIGURE lines_per_cycle``
   * - Every line dropped after its sign plane, resident set, lists full
       from an earlier set, fill idle
     - 8 (peak)
     - ``+test=drop``, ``FIGURE drop_lines_per_cycle``
   * - Every line dropped after its sign plane, fill running, Q queries
     - at most 0.25 Q (4.0 at 16)
     - ``+test=drop``, ``FIGURE drop_fill_lines_per_cycle``

A set starts only when all four lanes hold it, so the fill order adds no
start-up skew to the window of the first row.

The drop run sends a warm set of 16 lines, which fills every list, and then
three sets that drop every line, all back to back. The window of the second
row runs from the last beat of the third of these sets, before which none of
its lines is read, to the first result beat. It also holds the start of the
set and the drain of its last lines. Because the 4,096 reads of the set need
at least 512 cycles, the figure lies below the rate of the banks by at most
43 of the 555 cycles measured (7.7%). The third row counts two sets over the
cycles from the last beat of the first of the three sets to the last beat of
the third, two whole periods of the steady state, so no start or drain enters
it. That window holds every beat of the two sets it counts, so the figure
cannot exceed the bound of the port either. The testbench fails the second
row outside 7.0 to 8.0 lines per cycle and the third outside 3.5 to 4.0.

9 Clocks and modes
==================

The two functional clocks are asynchronous to each other. The clocks of each
mode are listed in the following table.

=====  ===========  =====  ================  ========  =================  ================
Mode   ``scan_en``  Clock  Port              Period    Setup uncertainty  Hold uncertainty
=====  ===========  =====  ================  ========  =================  ================
func   0            core   ``clk``           1.000 ns  30 ps              8 ps
func   0            ring   ``ring_clk``      5.000 ns  150 ps             8 ps
shift  1            shift  both              10.0 ns   150 ps             8 ps
=====  ===========  =====  ================  ========  =================  ================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, both with 5%
on-chip variation. SLVT cells are at most 25% of the cells of each level, with
LVT as the base.

The external delay of each interface is given in the following table. It
applies to every port of the interface in both directions, and each port
sees a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load. The memory controller
sits beside the cluster, and the dispatcher is far from it.

================  ============  ==============
Interface         Clock         External delay
================  ============  ==============
fill              ``clk``       0.35 ns
query             ``clk``       0.55 ns
result            ``clk``       0.50 ns
register ring     ``ring_clk``  2.0 ns
================  ============  ==============

Every lane port on ``clk`` is registered inside the lane, and the cluster may
use 60% of the core period on each lane input and output (Sabik-VSE cluster
interfaces, section 8).

Clock-domain crossings exist only inside the ring nodes. Every crossing path
is constrained by ``set_max_delay 1.0`` with ``set_false_path -hold``. The
data of a request or reply is held from before its toggle changes until the
toggle has been synchronized, at least two destination cycles, so only the
delay needs a bound. The 1.0 ns bound keeps the skew between bits that cross
separately below one core period, which the reset handshake of section 11
relies on.

10 Register ring
================

The ring runs through an entry register, the cluster's node, lanes 0 to 3
and an exit register, one stage per node on ``ring_clk`` (Sabik-VSE cluster
interfaces, section 6). The ring side of a node holds the request it has taken
(kind, address and data) and changes its request toggle, which crosses into
``clk`` through a two-flop synchronizer.
The register side performs the access, holds the reply data and changes its
reply toggle, which returns the same way.

Because the ring cannot stall, it allows one outstanding request on the whole
ring. Writes are acknowledged like reads, and the host sends the next request
only after the previous reply has come back on ``ring_out``. A reply therefore
cannot meet a request on its way out.

11 Resets
=========

11.1 Outcomes
-------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain of every
level. Each is asserted asynchronously and released through a two-flop
synchronizer of its domain at each level, and the lanes receive both pins
unsynchronized from the cluster. Registers take a synchronous reset from that
synchronizer, because no ASAP7 scan flop has an asynchronous reset, and only
control state is reset. No port accepts a transfer while the logic behind it
is in reset.

A core reset alone aborts the search and returns the cluster to query load,
while the ring keeps moving and answers requests for core registers with
error replies until the core domain is back. A ring reset alone clears the
ring and leaves the search untouched, and a request outstanding at the reset
is lost. Neither replays or invents a ring request, and no node waits for a
reply that cannot come. The outcome at each port, and the windows around each
release, are given in Sabik-VSE cluster interfaces, section 7.

11.2 Reset handshake
--------------------

Each ring node crosses two toggles, the ring side's request toggle and the
core side's reply toggle. Each side also sends a reset flag and an
acknowledgement of the other side's flag. All six cross through two-flop
synchronizers. The flags, the acknowledgements, the toggles and the copies of
the toggles that each side keeps have no reset, so that they work through
either reset. The handshake follows these rules:

* A side's synchronized reset sets a pending bit, and the pending bit raises
  the side's flag only once the other side's acknowledgement is low. A reset
  that comes while an earlier flag is still acknowledged therefore starts a
  new handshake rather than merging into the old one.
* A side acknowledges the other side's flag only while it is out of reset
  itself.
* A side clears its own toggle as soon as the other side has acknowledged
  its flag, even while its reset lasts. After its release it keeps the flag
  up for a settle time and then drops it. The core side waits 15 ``clk``
  cycles, which span two ``ring_clk`` periods and the 1.0 ns crossing bound,
  and the ring side waits 2 ``ring_clk`` cycles, which span the core side's
  synchronizer several times over. The cleared toggle has therefore crossed
  before the flag falls.
* Each side copies the other side's toggle every cycle and ignores a change
  while the sender's flag, or its own acknowledgement of that flag, is up. A
  cleared toggle is therefore never taken as a request or a reply.
* The ring side sends a held request to the core side only when its own flag
  is down and the core side's acknowledgement of it has fallen.

The handshake for a reset of domain A, seen by domain B, is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Step
     - Side
     - Action
   * - 1
     - A
     - The reset sets A's pending bit, and A raises its flag once B's
       acknowledgement is low. A starts nothing from its reset on.
   * - 2
     - B
     - B sees the flag and, being out of reset, acknowledges it. B ignores
       A's toggle from the flag on.
   * - 3
     - A
     - A sees the acknowledgement and clears its toggle. After its release
       and the settle time, A drops its flag.
   * - 4
     - B
     - B sees the flag fall and drops its acknowledgement. B acts on A's
       toggle again.
   * - 5
     - A
     - A sees the acknowledgement fall. The ring side may now send a held
       request, and a new reset of A may raise the flag again.

During a core reset the ring side answers every request with an error reply
from the moment it sees the core's flag until it drops its acknowledgement
in step 4. A request it was waiting on gets exactly one reply. The reply is a
normal one if the core's reply toggle arrived before the flag, and an error
reply if the flag came first or in the same cycle.

During a ring reset the node drops its held request and every word on the
ring. The core side completes an access that it has already started, and the
ring side, now idle, ignores the reply. A request toggle that reaches the
core side with the ring's flag or after it starts no access. After its
release the node takes requests at once and holds them until step 5.

At power-up every handshake flop holds an unknown value. Because an
acknowledgement is forced low only by its own side's reset, each side's flag
rises to a known value only while the other side is in reset, and it must
reach the other side before that side is released. A flag rises within
4 ``ring_clk`` cycles after both resets are asserted and crosses within one
more, so the two resets must overlap for the time given in Sabik-VSE cluster
interfaces, section 7. The handshake then runs in both directions after
release and leaves every toggle at 0.

12 Scan
=======

Scan is full scan. Apart from the reset synchronizers, whose flops clear
asynchronously (``DFFASRHQNx1``) and stay off the chains, every flop is an
ASAP7 ``SDFH`` cell. That cell has only an inverted output (QN), and a chain
therefore inverts at each flop. The scan shift simulation must expect the
parity of each chain.

Chains hold the flops of one clock domain each, at most 1,000 flops, and are
stitched by placement. The two flops of each data synchronizer in a ring node
stand next to each other on their chain. A lane has ten chains, nine on
``clk`` and one on ``ring_clk`` (Sabik-VSE cluster interfaces, section 8), and
they come out on lane ports. At the top, cluster chain ``9 i + c`` (``c`` from
0 to 8) runs from its scan input through chain ``c`` of lane ``i`` and then
through a segment of the top's own ``clk`` flops. Cluster chain 36 holds every
``ring_clk`` flop: chain 9 of lanes 0, 1, 2 and 3 in turn, then the top's own.
The lanes' scan inputs thus stay wired as the RTL wires them, and only the
top's scan outputs are rewired when the chains are inserted. Chains 37 to 39
hold only the top's ``clk`` flops. The 1,000-flop bound counts every part of a
chain. Every ``scan_out`` port of both levels is driven by a buffer.

The lengths of the chains in the placed netlists of the first placement run
are given in the following table. The lane has 5,671 scan flops and the top
6,426 of its own.

==================  ============  ====================================
Chains              Clock         Flops
==================  ============  ====================================
lane 0 to 8         ``clk``       623 or 624
lane 9              ``ring_clk``  62
cluster 0 to 35     ``clk``       99 to 102 of the top, 722 to 725 in all
cluster 36          ``ring_clk``  79 of the top, 327 in all
cluster 37 to 39    ``clk``       915 or 916, all of the top
==================  ============  ====================================

Clock gates are ``ICGx1`` cells behind the clock-gate wrapper, with SE on
``scan_en``, which keeps the gated clocks running in shift mode. ``scan_en`` is
distributed by a buffer tree at each level.

13 Floorplans
=============

13.1 Lane
---------

The lane is a rectangle with width to height 1:1.6. Its utilization at the
start, the standard-cell area of the scan netlist plus the SRAM area over the
core area, is 46%. The outline was first derived from the estimates:

* 25,000 cells at an assumed average of 0.12 um^2 take 3,000 um^2.
* The four SRAMs take 4 x 16.72 x 84.0 = 5,618 um^2.
* The core is (3,000 + 5,618) / 0.46 = 18,735 um^2, about 108 x 173 um.

Each SRAM column stacks two macros with 4 um of margin, 2 x 84.0 + 4 =
172 um, and a core shorter than that would have meant a new floorplan. The
floorplan derives the outline from the synthesized scan netlist in the same
way. In the first placement run its cells took 3,453 um^2, and the core came
out at 111.02 x 177.66 um, a die of 113.184 x 179.820 um with 1.08 um margins,
at 45.99% utilization.

The placement inside the lane is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Object
     - Place
     - Orientation
   * - bank 0 SRAMs
     - column at the west edge, SRAM 1 flush with the top of the core and
       SRAM 0 below it
     - MY, pins facing east
   * - bank 1 SRAMs
     - column at the east edge, SRAM 1 flush with the top of the core and
       SRAM 0 below it
     - R0, pins facing west
   * - bank datapaths
     - strip along their column's pin edge
     -
   * - query store and read scheduler
     - centre strip between the datapaths
     -
   * - fill writer, score port and ring node
     - along the south edge
     -

The south edge carries every lane pin, 709 in all (Sabik-VSE cluster
interfaces, section 8), on M3. Spread over the die edge less 2 um at each
corner, that is a pitch of 0.154 um, about four M3 tracks of 0.036 um per
pin. From west to east the pins are grouped as follows: ``fill_data[0:127]``,
the fill control, ``qload``, ``thr``, clocks and resets, ``score``, ``ctl``,
ring, scan, and ``fill_data[128:255]``. Each half of the fill data thus stands
below the bank that writes it. Signals and supply use M1 to M6, and the M6
straps of the grid are the supply pins of the lane.

13.2 Cluster
------------

The cluster is an L, its bounding box with the northeast quarter cut out for
the memory controller of the channel. With the lane estimate above the box
was about 360 x 410 um. The floorplan derives every size from the lane's
outline, and with the lane of the first placement run it gives the figures
below:

* Lanes stand 119.88 um apart, six pitches of the M9 supply straps
  (section 14), which leaves channels of 119.88 - 113.184 = 6.696 um.
* The width is a margin of 6.048 um on each side, two lane pitches and one
  lane, 2 x 6.048 + 2 x 119.88 + 113.184 = 365.04 um.
* The hub is the least height of at least 49 um that puts lane 0 a whole
  number of 5.4 um M6 strap pitches above the south arm,
  5.4 x 43 - 179.82 = 52.38 um.
* The height is 5.13 um below the south arm, a lane, the hub, lane 0 and
  5.0 um above it, 422.15 um, rounded up to a whole number of row pairs
  (0.54 um), 422.28 um.
* The notch starts at half the box, rounded down to the site and row grids,
  at x = 182.466 um and y = 211.14 um.

The die is the polygon through (0, 0), (365.04, 0), (365.04, 211.14),
(182.466, 211.14), (182.466, 422.28) and (0, 422.28) um. Its area is
115,600 um^2, of which the lanes take 81,411 um^2.

The placement of the first placement run is given in the following table.
Coordinates are the lower left corners of the lanes, in um.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Object
     - Place
     - Orientation
   * - lanes 1, 2 and 3
     - south arm, x = 6.048, 125.928 and 245.808, y = 5.13
     - MX, pins facing north
   * - lane 0
     - northwest quarter, x = 65.988, y = 237.33, reaching x = 179.172
     - R0, pins facing south
   * - query buffer and result buffer
     - west edge, the query buffer at the top of the core and the result
       buffer below it
     - MY, pins facing east

The hub strip runs from y = 184.95 to 237.33 um west of the notch and to
211.14 um east of it. The top-k unit, the fill distributor and the other
logic of the top are placed without regions, in the hub strip and the west
strip beside lane 0.

Plain channels between lanes are at most 12 um wide. The pins of the cluster
are assigned to edges as the following table shows. Pins lie on M5 along the
south edges and on M4 along the west edges.

=========================  ===========================================  ====
Edge                       Ports                                        Pins
=========================  ===========================================  ====
south edge of the notch    fill control and ``fill_tdata[127:0]``       134
west edge of the notch     ``fill_tdata[255:128]``                      128
west                       query and result                             199
south                      ring, clocks, resets and scan                119
=========================  ===========================================  ====

The cluster routes signals on M1 to M7 and crosses the lanes on M7. Its grid
runs from M5 and M6 straps up through M7 straps, which reach the M6 straps
of the lanes, to M8 and M9 straps that carry only supply (section 14). M7
straps are 0.544 um wide, under the deck's 640 nm limit for M7, so no via
stack lands an M9 strap's width on M7.

13.3 Outlines at RTL freeze
---------------------------

The RTL is frozen (see the README, section 1), and the outlines below follow
from the netlists synthesized from it. They are the goals for the die of
each level.

Lane. The scan netlist's standard cells take 3,453.0 um^2 and the four SRAMs
5,617.9 um^2. At 46% utilization the core needs
(3,453.0 + 5,617.9) / 0.46 = 19,719 um^2, which at 1:1.6 is 111.02 um wide.
Rounded up to the site (0.054 um) and row (0.27 um) grids, the core is
111.024 x 177.660 um (1:1.600, 19,724.5 um^2, 45.99%). With margins of
1.08 um on every side the die is 113.184 x 179.820 um, 20,352.7 um^2.

Cluster. The L of section 13.2, derived from that lane: the bounding box is
365.04 x 422.28 um (154,149.1 um^2) with the northeast quarter from
x = 182.466 um and y = 211.14 um cut out (182.574 x 211.14 um), so the die
is the polygon through (0, 0), (365.04, 0), (365.04, 211.14),
(182.466, 211.14), (182.466, 422.28) and (0, 422.28) um, 115,600.4 um^2.
The four lanes take 81,411.0 um^2 of it.

14 Power
========

The static drop limit of 3% per rail is divided between the levels, because
their drops add. The cluster has 2.0%, from its supply sites to the lane pins
and its own cells, and the lane has 1.0%, from its pins to its cells.
Every SRAM is counted at 5 mW (estimate), 20 mW per lane and 90 mW for the
cluster.

The cluster is fed at supply sites on M9 rather than over every stripe. The
sites are the micro-bumps of the accelerator's die above the cluster, in an
array for each net: VDD bumps on every second VDD strap (39.96 um apart) in
rows 43.2 um apart, and each VSS bump on the VSS strap next east of a VDD
bump's strap, half a row pitch higher, so the nets interleave. A bump's pad
is 16 um across and joins the M9 strap under it over that length, so each
site is given to the drop analysis as points along 16 um of the strap.

The M8 and M9 straps carry only supply: M9 straps are 4 um wide and M8
straps 2 um, the widest the technology allows on M8. At the sign-off
resistance of 0.4 ohm a square, narrower M9 straps fed at points dropped
3.6% on VDD in run 06.

Current enters a lane only where the cluster's M7 straps cross the lane's M6
straps of the same net. The M7 straps, 0.544 um wide, alternate between the
nets every 4.995 um, a quarter of the M9 pitch, on the phase of the M9 VDD
straps, so the landings of each net are 9.99 um apart along every strap, at
the same offsets in every lane, R0 and MX alike. The lanes stand 119.88 um
apart, twelve M7 pitches, with lane 0 six pitches east of lane 1, so every
lane meets the straps at the same offsets. In lane coordinates VDD lands at
x = 4.995 + 9.99 k um (k = 0 to 10) and VSS at x = 9.99 + 9.99 k um (k = 0
to 10). The M7 VSS strap at x = 0 stands on the lane's west edge, outside
its M6 straps (1.08 to 112.104 um), and lands nowhere. MX mirrors only y and
the M6 straps run east to west, so the offsets along a strap are set by the
M7 straps alone. The M6 pattern of the lane is symmetric about its middle,
with 33 VDD and 32 VSS straps that map onto themselves under MX, so MX and R0
lanes land alike. The IR run of the lane uses these landings as its sources
rather than feeding every pin.

The sign-off drop analysis at the cluster level takes each lane's current
into the middle of each of its M6 pin straps, not along them as the lane's
cells draw it. Its figure at a lane therefore includes drop along the lane's
own straps, which the lane's run also counts; the cluster's figure at the
lanes is on the safe side.

15 Later changes
================

15.1 Room in the base
---------------------

Two changes to the lane follow the base revision as ECOs, and the revision
that holds both is called the eco revision. The first adds an 8-bit margin
register M, reset to 0, to the threshold side of the drop test from the third
plane on (planes 5 to 0). The second adds a sticky flag to the lane's ring
node, set when a block ends with every line dropped after its sign plane and
cleared by a ring write. Each change adds or moves at most 1% of the
instances of a level, keeps the SRAM placement, pins, outline, power grid and
clock tree, and joins its new flops to existing clock leaf nets and scan
chains.

The base leaves room for them as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Room
     - Base revision
     - Used by
   * - register addresses
     - 0x06 and 0x07 of every lane are decoded, read 0 and ignore writes
     - M and the flag
   * - drop-test timing
     - at least 100 ps of setup slack at SS on every path into the drop-test
       and threshold registers and the register bank, and at least 150 ps
       into ``bound_base_q``, where the margin enters
     - the margin term
   * - placement density
     - below 60% around the drop test and the ring node
     - both changes

15.2 Margin (ECO 1)
-------------------

M is bits [7:0] of the lane register MARGIN at address 0x06 (Sabik-VSE
cluster interfaces, section 6.4), unsigned, from 0 to 255. Every lane has its
own MARGIN. With B(m) the bound of a line after plane m
(section 2), the drop test of the eco revision is as follows.

============  =====================================
Plane m       The line is dropped when
============  =====================================
7 and 6       B(m) < T
5 to 0        B(m) < T + M
============  =====================================

As in the base, a line is never dropped while its slot holds no valid T. T and
B(m) lie within 2^22 in magnitude, so T + M and B(m) - M need no more than
the 24 bits of the datapath, and no sum wraps. With M = 0 in every lane the
eco revision scans and drops exactly as the base does and returns the same
results and counters. Only addresses 0x06 and 0x07 read differently.

The margin enters the bound in the weight stage (S3) of each plane, as B(m) -
M against T, so the test stage and the bound loop keep their timing and no
stage is added. A plane reads the M that the register holds in the cycle of
its S3 stage. A ring write to MARGIN that is done in core cycle w therefore
applies to every plane whose S3 stage falls in cycle w + 1 or later, and a
line in flight may test its earlier planes against the old M and its later
planes against the new one. The host should write MARGIN between searches.
The cycle in which a write is done is not visible at the ports, because the
ring is asynchronous to the core clock, so a test of a write during a search
checks only the exact scores and the bound below.

A line that the margin drops may belong to the exact top k. The approximate
list then differs from the exact one, but every score it returns is exact,
and every vector missing from it has a score below T_final + M, or equal to
T_final and left out by the order of equal scores (section 2). T_final is
the k-th best score of the approximate list at the end of the search, and M
is the largest value that the MARGIN of any lane held during the search.

15.3 All-dropped flag (ECO 2)
-----------------------------

The flag is bit 0 of the lane register FLAG at address 0x07. A block ends for
this purpose when a pass ends, that is when the lane's end-of-pass marker for
that pass is queued in its score port (Sabik-VSE cluster interfaces, section
8.2). At that moment the flag is set if, in at
least one read bank, the pass admitted at least one line and every line that
the bank admitted for the pass was dropped by the test after its sign plane
(plane 7). The cases that the rule settles are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - block scanned against several queries
     - Each pass is judged alone. The flag is set by any one pass that meets
       the rule.
   * - block of fewer than 32 lines
     - Only the lines below the line count are admitted and judged.
   * - block of no lines
     - Sets nothing.
   * - line dropped at plane 6 or later, or finished
     - The bank's block of that pass sets nothing.
   * - slot without a valid T
     - No line drops, so the pass sets nothing.
   * - pass cut by a core reset
     - The pass never ends and sets nothing. What a slot recorded of it is
       cleared when the next pass is committed to the slot.
   * - ring write to FLAG
     - Clears the flag, whatever the data.
   * - setting event and clearing write in the same core cycle
     - The flag is 1 afterwards. The event is not lost.
   * - core reset
     - Clears the flag. A ring reset alone leaves it unchanged.

The lane records, for each read bank and slot, whether the slot's pass has
admitted a line and whether any of its lines survived the test after plane
7, and clears both when a pass is committed to the slot. A pass's lines have
all left the pipeline before its marker, and a slot takes a new pass only
after that marker, so the records of two passes never mix.

An event that comes between the host's read of FLAG and its clearing write is
cleared with it. Software that must see every event clears FLAG only between
searches, or reads it again after clearing it. The rule that an event wins
over a clearing write in the same core cycle cannot be seen from the ports,
and an assertion in the register bank checks it in every testbench run.

15.4 ECO plan
-------------

Both changes are made on the routed lane, ECO 1 on the base and ECO 2 on the
result of ECO 1, by a script that synthesizes the patched RTL, copies the
fan-in cones of the registers whose next state changed into the database,
and reuses every net of the start database that is functionally equal to a
net of the new netlist. The new logic sits as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Change
     - New registers
     - Logic and place
   * - ECO 1
     - M, 8 flops in the register bank (``u_regs``), in the ring-node area
       at the lane's south edge
     - An 8-bit decode and write of M, the read-back of 0x06 merged after
       the base's read multiplexer, and in each bank a subtractor of M
       from the weight-stage sum ahead of ``bound_base_q``, beside that
       register
   * - ECO 2
     - per bank, a pass-admitted and a line-survived flop for each slot (4),
       an event flop in the read scheduler, and the flag in the register
       bank
     - The survival test at stage 6, the check at the end-of-pass marker,
       and the read-back of 0x07 merged like that of 0x06

The sum ahead of ``bound_base_q`` and the read word of the base registers
carry a keep attribute in the RTL of the eco revision, so that synthesis
builds the base's adder and multiplexer unchanged and the change adds only
what follows them. Without that ECO 1 would copy the whole adder and
multiplexer, 312 cells in trial synthesis. The ECO script reports every new
net that found no equal in the start database, and fails when the cells it
adds exceed the limit.

The cells that each change adds and removes per lane, by trial synthesis of
the patched RTL against the base netlist, are given in the following table.
An instance is a placed cell as sign-off counts it (``placed_cells``): logic,
flops and buffers, without fillers, decaps, taps and macros. The limit of 1%
is taken of the level's placed instances in the base sign-off run (25,142 in
a lane, 33,363 in the cluster), so a change may add, move or resize 251
instances in a lane and 333 in the cluster. Removed cells are reported but do
not count. The cluster counts each lane as one instance, and its own netlist
does not change, so its figure is 0. Taken flat, the four lanes' additions
are 4 x 189 = 756 instances of 133,931, 0.56%.

=======  =====  =====  =======  =====================================
Change   Flops  Logic  Removed  Added as a share of the lane
=======  =====  =====  =======  =====================================
ECO 1    8      181    32       189, 0.75%
ECO 2    10     40     2        50, 0.20%
=======  =====  =====  =======  =====================================

The layout places new cells in free row space next to the cells they
connect to, with every existing cell locked, so that no instance of the start
database moves and none is resized. Buffers on M's wires to the two bank
strips, up to about 170 um, and hold buffers on the new paths count as added
cells. The new flops are clocked by ``clk`` without a clock gate in the RTL.
Each one's clock pin joins the leaf net of the nearest flop that is clocked
the same way, with no clock gate between it and the root, and no leaf takes
more than two new flops, so no clock buffer is added and no leaf's load grows
much. Each new flop joins the scan chain of the nearest flop that is on a
chain, right after it, and after the second flop where that one is the first
stage of a synchronizer, so the two stay next to each other. If all 18 new
flops of both changes joined one chain, a lane chain would grow from 624
flops to 642 and the cluster's chain through it from 725 to 743, within the
limit of 1,000. Every joined flop adds one inversion to its chain, which the
chain report of the changed lane gives to the scan shift check.

Only the registers of the table's second column and ``bound_base_q`` get new
fan-in paths in ECO 1, and the test stage, its threshold and the bound loop
keep their timing. The base lane keeps at least 176 ps of setup slack at SS
into ``bound_base_q`` (run 07), and the subtractor takes about 107 ps in trial
synthesis, so about 70 ps should remain. The paths into M, the flag and the
tracking flops start with more than 290 ps. Written as a plain subtraction,
the borrow rippled through the upper bits of the late sum and the first
routed ECO missed by 0.8 ps, so the margin is taken from the low byte and its
borrow clears the run of zeros above it in one step. The routed eco lane
keeps +50.6 ps into ``bound_base_q`` in the flow and +59.8 ps at SS over the
whole lane at sign-off (run 10).

16 Read banks
=============

The number of read banks per lane, ``READ_BANKS``, was planned at 2, with any
value from 1 to 3 open after the first trial synthesis. It stays at 2. That
synthesis gave the lane 16,828 cells and the cluster's own logic about 21,000
at 2 banks. At 3 the lane would come nearer its estimate, but the top-k unit
would need two insertions per cycle and the cluster would move further from
its estimate. A lane has 2 x ``READ_BANKS`` SRAMs, and the throughput of
section 8 scales with it. The lane RTL takes 1 or 2, and Sabik-VSE cluster
interfaces is written for 2.

A value of 3 needs a third SRAM column pair (a lane of about 133 x 212 um,
estimate), a fill writer that steps across three banks because a 256-bit beat
holds two of the three words, and a top-k unit that takes two insertions per
cycle. These must be drawn and reviewed, as Sabik-VSE design review, finding
DR-10, asks, before the parameter is set to 3.

17 Planned size
===============

The estimates of section 1 counted logic cells. The planned size below counts
placed cells as sign-off does (``placed_cells``), without fillers, decaps,
taps, row ends and macros, and splits them by class with
``scripts/cell_classes.py`` on the final databases of run 07. It is given in
the following table.

======================================  =======  =======
Class                                   Lane     Cluster
======================================  =======  =======
synthesized logic, scan flops included  16,511   20,878
scan stitching                          9        1
clock tree                              273      355
port buffers                            634      498
repair buffers                          2,997    6,703
repair logic                            178      206
hold buffers                            4,573    4,965
tie cells                               5        19
placed cells                            25,180   33,625
======================================  =======  =======

Synthesis gives the lane 16,782 cells and the cluster's own logic 21,865, of
which layout removes about 270 and 990, mostly buffers and inverters, while
it repairs. The
synthesized cells of the largest units are given in the following table.

=====================  ======  =====================  ======
Lane unit              Cells   Cluster unit           Cells
=====================  ======  =====================  ======
bank datapath 0        4,368   top-k unit             10,822
bank datapath 1        4,379   query loader           4,102
query store            2,778   score hub              2,461
score port             2,701   result writer          1,671
read scheduler         786     fill distributor       1,321
other units            1,770   other units            1,488
=====================  ======  =====================  ======

The lane meets its estimate. The top has more than twice its estimate for
three reasons. The top-k unit alone takes 10,822 cells, because it compares
each new score with all 16 entries of a list in one cycle and keeps two lists
and the threshold table of 16 queries in flops (2,113 registers). Layout adds
6,703 repair buffers on the long wires between the hub at the corner of the
L, the four lanes and the two SRAMs at the west edge. And 4,965 hold buffers
sit mostly on scan hops and on the inputs of the SRAMs, whose typical-only
views need 50 ps of hold at every corner. None of these cells is padding, and
the function was not cut to come nearer the estimate.

18 Speed grade at 1.1 GHz
=========================

18.1 Grade
----------

The 1.1 GHz grade, named ``fast``, is the eco revision's function (the base
RTL with ECO 1 and ECO 2 applied, as the eco revision builds it) implemented
from synthesis with the core clock at 0.909 ns. Its configurations are
``signoff/lane_fast.toml`` and ``signoff/cluster_fast.toml``, its constraints
``constraints/*_fast_*.sdc`` and its builds ``build/fast/lane`` and
``build/fast/cluster`` (``make fast``). The 1.0 revisions keep building as
released. The grade is a setting of the same flow, in
``flow/fast_settings.tcl``, and not a copy of its scripts.

The items that change against release 1.0 are given in the following table.
Everything else stays as sections 9 to 14 state: the function and its
testbench, port names and order, the modes, ``ring_clk`` at 200 MHz and shift
at 100 MHz, the uncertainties, SS and FF with 5% OCV, the floorplans'
structure, the layers and the drop shares.

=====================================  =================  ======================================
Item                                   Release 1.0        1.1 GHz grade
=====================================  =================  ======================================
``clk`` period in ``func``             1.000 ns           0.909 ns
port external delays                   0.35, 0.55, 0.50   the same in ns, so the inside share of
                                       and 2.0 ns         each core port shrinks by 91 ps
lane boundary budget                   60% (0.600 ns)     60% of the period (0.545 ns)
bound on ``clk``/``ring_clk``          1.0 ns             0.909 ns, one core period
crossings and resets
outlines                               section 13.3       derived from the grade's scan netlist
SRAM power for the drop analysis       5.0 mW             5.5 mW, scaled with the clock
threshold voltage                      LVT only           LVT base, SLVT where setup needs it
ECO room (section 15.1)                kept               not kept, both changes are in
hold at SRAM inputs                    as other ends      SRAM clock pins ahead of their
                                                          drivers (section 18.8.3)
hold guard band of the flow            9 and 15 ps        6 and 10 ps (section 18.8.1)
minimum delays of the lane's ports     0 ps               budgets of section 18.8.4
scan inputs of the cluster in          timed at the       setup false, hold timed
``func``                               core clock         (section 18.7)
=====================================  =================  ======================================

Throughput per cycle is unchanged, so the grade scans 1.1 lines per ns with
nothing dropped. Both loops are full: the bound loop uses 7 of 7 cycles and
the threshold path 8 of 8, and an eighth bound-loop stage would cut the
no-drop rate to 7/8 = 0.875 lines per cycle, below the limit of 0.97. An RTL
change is allowed only where a report shows that layout cannot close a path,
as a patch of the grade's own after the ECO patches, and it may only move
logic between existing stages.

18.2 Budgets
------------

The budgets below start from the sign-off figures of release 1.0 (run 10, eco
revision, SS, sign-off's own extraction), read stage by stage with
``scripts/stage_slack.tcl`` (``make stage-slack``). At 0.909 ns each
register-to-register path loses 91 ps. A cluster port path loses the same
91 ps, because its external delay stays in ns. A lane port path loses 36.4 ps
(40% of the 91 ps), because the cluster's share of a lane port is 60% of the
period, and the cluster's side of the same pin loses 54.6 ps. A negative
figure is what the layout must win back against release 1.0. The lane
figures are given in the following table.

====================================  ========  ======  ================
Lane stage (worst endpoint)           1.0 GHz   Stages  Needed at 0.909
====================================  ========  ======  ================
S1 read, SRAM to plane registers      +525.7    4       met, +434.7
S2 and S3 count and weight            +69.8     17      -21.2
S4 accumulate (``accumulator_q``)     +64.5     28      -26.5
S3 margin into ``bound_base_q``       +59.8     24      -31.2
S4 bound (``bound_q``)                +183.9    25      met, +92.9
S5 test and S6 update (scheduler)     +206.3    17      met, +115.3
score port                            +134.4    18      met, +43.4
query store and threshold             +174.0    18      met, +83.0
fill writer                           +399.9    10      met, +308.9
SRAM inputs                           +378.8    9       met, +287.8
ring node and registers on ``clk``    +315.9    19      met, +224.9
lane inputs on ``clk``                +170.2    4       met, +133.8
lane outputs on ``clk``               +226.2    3       met, +189.8
====================================  ========  ======  ================

The SRAM's read path keeps its 240 ps derated clock to output (estimate) and
has room. Three groups need 21 to 31 ps: the count and weight stages, the
accumulator and the margin path into ``bound_base_q``. The flat timing of
release 1.0 read the margin path at +51.2 ps, 8.6 ps below the lane's own
figure, so about 40 ps is needed there once the lane sits in the cluster.
These paths have 17 to 28 stages of carry-save and carry logic with under 1%
of wire, so the delay is in the cells, and SLVT, which is about 15% to 18%
faster than LVT at SS in the kit's tables (NAND2x1, AO21x1), takes 100 ps or
more off an 800 ps path.

The cluster figures of release 1.0 are listed in the following table, from
the flat timing of the cluster with every lane copy and each level's sign-off
extraction. Sign-off of the cluster alone, with the lanes' timing views, read
the same port paths up to 25 ps lower, so that reading sets the budget of the
cluster's own run.

====================================  ========  ================
Cluster group (worst endpoint)        1.0 GHz   Needed at 0.909
====================================  ========  ================
top-k unit (insertion cycle)             +82.5  -8.5
score hub                               +335.9  met, +244.9
query loader (``query_tvalid`` in)       +50.1  -40.9
result writer (``result_tready`` in)     +53.6  -37.4
fill distributor                        +240.7  met, +149.7
threshold into the lanes                +236.8  met, +145.8
fill inputs                             +384.5  met, +293.5
``fill_tready``                         +233.5  met, +142.5
``query_tready``                        +120.2  met, +29.2
result outputs                          +115.5  met, +24.5
scan inputs                              +40.7  false in ``func``
scan outputs                             +77.6  -13.4
====================================  ========  ================

The cluster signed off at +29.1 ps with the lanes' timing views, set by the
scan inputs of lane 3 and by the ``result_tready`` and ``query_tvalid``
handshakes, so its own run must win 62 ps on the handshakes (29.1 - 91 =
-61.9 ps), about 16% of their inside share of some 390 ps. Read flat, they
need 37 to 41 ps, the scan outputs 13 ps and the top-k unit's insertion
cycle (cycles 4 to 5 of section 6) 9 ps. The broadcast hop from the top-k
unit into the lanes across the corner of the L (cycles 5 to 6) keeps 146 ps.
The registers of port paths must stay within 30 ps of the mean clock
arrival, from which the port budgets count, so useful skew must not close the
handshakes: their slack comes from logic, placement and SLVT alone.

18.3 Threshold voltage
----------------------

LVT stays the base. Synthesis maps to LVT cells only. Layout loads the SLVT
twins of the same cell groups, and only setup repair may choose them, by
swapping a cell on a failing path or by buffering it, so SLVT stands only
where a path needs it. The clock tree, electrical repair and hold repair
keep to LVT. Gaps beside SLVT cells take fillers of the same implant. The
share of SLVT cells is at most 25% of each level's cells, counted by
``scripts/vt_mix.py`` on each level's final DEF.

A launch flop swapped to SLVT has a shorter clock to output, which tightens
hold on its scan hop. Hold repair runs after setup repair in every stage, so
it sees those flops, and sign-off checks hold at FF with them.

18.4 Outlines
-------------

The outlines are derived as in section 13 from the grade's own scan netlist,
at 46% and 1:1.6, and the L from that lane. The first synthesis of the grade
gave a scan cell area of 3,501.1 um^2 (release 1.0: 3,453.0). At 46% the core
needs (3,501.1 + 5,617.9) / 0.46 = 19,824 um^2, which at 1:1.6 and rounded up
to the site and row grids is 111.348 x 178.200 um (45.96%), a die of
113.508 x 180.360 um (20,472.3 um^2). The lane pitch of the cluster stays
119.88 um, so the channels narrow from 6.696 to 6.372 um. The L's box is
365.364 x 422.820 um, with the notch from x = 182.628 um and y = 211.410 um
in release 1.1 and from x = 182.682 um in release 1.2 (section 18.8.5).
The grade's netlist is frozen with run 11, whose routed levels have these
outlines: a lane die of 20,472.3 um^2 and an L whose bounding box is
154,483.2 um^2 (polygon of 115,851.0 um^2 in release 1.1). The die and the
box are the die-area goals that join the grade's limits.

18.5 Power and drop
-------------------

Every SRAM is counted at 5.5 mW (estimate), 22 mW per lane and 99 mW for the
cluster. The grid, the supply sites of the cluster and the lanes' landings
are those of section 14, and the drop shares stay 2.0% for the cluster and
1.0% for the lane. Power rises with the clock and with the leakage of the
SLVT cells. Release 1.0 measured 0.34% in the lane and 1.53% at the cluster,
so the 10% more SRAM current and the faster clock leave room.

18.6 Layout
-----------

The layout keeps the 1.0 floorplan scripts, grid, pin order, stitching
and clock tree settings. The grade's settings change the constraint files,
the Vt rule of section 18.3 and some repair settings. The base's ECO room
(section 15.1) is not kept, because both changes are already in. Release 1.1
repaired hold at the SRAM inputs against 20 ps of uncertainty (section
18.7). Release 1.2 replaces that with the SRAM clock schedule, orders the
chains again behind the tree, lets hold repair use the hold buffers and
repairs electrical limits on the global routes (section 18.8). The grade is
judged at placement first and routed only once placed timing at SS is
within about 5% of the period.

18.7 Hold at the SRAM inputs and scan inputs at the core clock
--------------------------------------------------------------

The closest margin of release 1.0 was lane hold, +7.7 ps on ``fill_data_q``
into an SRAM's ``wd_in``. The SRAMs' typical-only views ask 50 ps of hold at
every corner, and the SRAM's clock leaf arrived about 18 ps after the flop's.
In release 1.1 of the grade, hold repair saw the SRAM clock pins with 20 ps
of uncertainty in place of 8, so each SRAM input was padded to about 12 ps
more than the other ends. The same inputs have several hundred ps of setup
slack, so the buffers cost no setup. Release 1.2 schedules the SRAM clock
pins ahead of their drivers instead (section 18.8.3).

In functional mode ``scan_en`` is 0 at every SE pin, so a scan flop takes D
and its SI pin is deselected. The library states the SI pin's setup and hold
for SE = 1 and, in addition, without a condition, so the timer still times
SI in capture cycles. At the cluster the core scan inputs reach only the SI
pins of the top's own chains and the lanes' ``scan_in`` pins, which inside a
lane reach only SI pins. Their setup paths therefore carry nothing at the
core clock, and the grade's functional constraints declare them false for
setup, keeping their hold checks. The proof is the equivalence of each level
with ``scan_en`` at 0 and the scan inputs free (``make fast-equivalence``, on
both final netlists of the grade): the lane's netlist is proved equal to its
RTL, in which ``scan_in`` drives nothing, and the cluster's netlist to its
RTL, which connects ``scan_in[35:0]`` straight to the lanes' ``scan_in`` and
leaves ``scan_in[39:37]`` unread, with the lanes compared at their pins.
Shift mode times these paths at 10 ns.

18.8 Hold recovery (release 1.2)
--------------------------------

Release 1.1 spent 14.8% of the grade's lane (3,590 of 24,260 placed cells)
and 16.8% of its cluster (5,719 of 33,975) on hold buffers, 20,079 cells
over the four lanes and the top. ``make hold-causes`` splits them by the end
that each buffer's chain serves, as given in the following table (run 11's
final layouts, rebuilt unchanged in run 13).

===================  ==========  ==========
Cause                Lane        Cluster
===================  ==========  ==========
scan hop             1,709       2,434
SRAM input           851         1,108
port                 1,013       2,001
lane pin             n/a         26
other                17          150
total                3,590       5,719
===================  ==========  ==========

Release 1.2 removes them where they arise. The specification's hold
uncertainty of 8 ps stays in every check of sign-off and of the flat check;
only the flow's own guard band and the budgets below move, each by a figure
derived here. Times are at FF with 5% OCV unless marked SS. Figures that
pass through an SRAM rest on its typical-only view and are estimates.

18.8.1 Guard band
~~~~~~~~~~~~~~~~~

Hold repair aims at the uncertainty plus a guard band that covers the
difference between the flow's extraction and sign-off's. ``make
hold-correlation`` reads the hold slack of every endpoint of the final
layouts at FF twice with the same timer and constraints, once with the
flow's parasitics and once with sign-off's, and takes the difference, flow
less sign-off. It compares the flow's reading with the flat check's in the
same way. Run 13 read run 11's layouts and then the first recovered layouts,
with the results given in the following table.

=========================================  ==========  ==========  ==========  ==========
Flow less sign-off, hold at FF (ps)        Lane,       Cluster,    Lane,       Cluster,
                                           run 11      run 11      recovered   recovered
=========================================  ==========  ==========  ==========  ==========
endpoints with flow slack under 60 ps      11,009      12,690      10,929      12,726
median                                     +0.54       +0.56       +0.56       +0.60
99.9th percentile                          +3.35       +4.88       +3.83       +5.77
largest                                    +5.03       +5.95       +4.60       +7.70
flat check less the level alone, largest   +0.01       +1.76       +0.01       +1.34
sum, rounded up                            6           8           5           10
=========================================  ==========  ==========  ==========  ==========

The guard band must cover the largest optimism of the flow at any endpoint
that repair leaves near its aim, not a share of them, because one endpoint
below zero fails sign-off. The flat check's reading of the same endpoint is
compared too, and the larger gap is added. Paths from or to a cluster port
are left out of that comparison, because the flat check counts their
budgets from the mean of every register and reports them apart. Endpoints
with more than 60 ps of flow slack, four times the cluster's old guard band,
are left out because repair never ends them near its aim; their wires are
long and their error larger (up to +17.8 ps at the cluster). The guard band
is the larger sum of the two readings: 6 ps in the lane (from 9) and 10 ps
at the cluster (from 15). The recovered cluster's largest difference lies at
a lane pin (``u_lane2/fill_valid``, flow slack 57.4 ps), where the lane
budgets of section 18.8.4 now bring the top's arrivals down from above
60 ps.

18.8.2 Scan hops
~~~~~~~~~~~~~~~~

A hop is a flop's QN wired to the next flop's SI. The library gives SDFHx1
(LVT, FF) 26.8 to 35.0 ps from clock to QN at the loads and slews of a hop,
25.5 to 33.2 ps with the early derate, and an SI hold of 3.8 to 12.7 ps.
With both flops on one leaf the skew is the leaf net's own, under 2 ps, and
a hop keeps 25.5 - 12.7 - 8 - 6 - 2 = -3.2 ps at the worst corner of the
tables and +4 to +8 ps as hops are usually loaded, so most need no buffer.
An SLVT launch flop (section 18.3) is about 4 ps faster and may need one. A
hop between two leaves carries their skew and the OCV of the branches that
part above them, 10 to 30 ps in the grade's trees, and needs up to about
25 ps of delay, one HB3xp67 or HB4xp67.

The chains are therefore ordered again once the tree stands. Each chain
keeps the flops that stitching gave it, so the chain count, every chain's
length and its clock domain stay as they are. Its flops are grouped by the
net that clocks them (a leaf buffer's or a clock gate's output). The group
nearest the chain's end (the scan output, or the pin that leads to it) is
walked last, backwards from the end, so that the scan output keeps a short
path. The other groups are walked from the chain's start by nearest centre,
and each group from the point where the walk enters it. A synchronizer's two
stages stay together, in their order. A leaf whose flops lie on k chains
forms k groups, so the count of hops between clock nets follows from the
tree and the stitching, and the tree stage reports it. The scan shift check
through every chain is the proof that the chains still shift.

Hold repair may use the library's hold buffers HB1xp67 to HB4xp67, which
the flow otherwise leaves out with every ``xp`` cell, and only hold repair
may: HB4xp67 gives 35 ps at FF (BUFx2: 13 ps) for 1.4 times BUFx2's area, so
one cell can stand for a string of two or three buffers. Each costs 18 to
95 ps of setup at SS where it stands. On a scan hop that is setup of the
shift mode, whose period is 10 ns, and of the capture cycle, whose
QN-to-SI paths use little of the 0.909 ns. On other paths repair inserts a
cell only where setup keeps its margin.

18.8.3 SRAM clock schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The three SRAM views ask 50 ps of setup and 50 ps of hold at every corner,
and give 218 ps from clock to output (240 ps late and 196 ps early with
their 10% derate). Release 1.1 padded every SRAM input to 20 ps of hold
uncertainty (section 18.7), with 851 buffers in the lane and 1,108 at the
cluster. In release 1.2 each SRAM's clock pin is scheduled a lead L ahead of
the mean clock arrival of the registers that drive it, designed into the
tree. Hold at an SRAM input without padding needs

  L >= H + U + G - t_cq - t_d + s + o = 50 + 8 + 6 - 25.5 - 6 + 4 + 6 = 42.5 ps

with H the SRAM's hold, U the uncertainty, G the guard band, t_cq the
driving flop's shortest clock to QN from the library with the early derate,
t_d the shortest logic behind it (at least one inverter, about 6 ps, because
every SDFH flop gives QN only and synthesis keeps register polarity), s the
drivers' spread below their mean (4 ps in run 11's lane) and o the OCV of
the two branches below the point where they part (5% early and late on
about 60 ps each), with the lane's guard band; the cluster's asks 4 ps more.
Typical drivers keep 10 to 20 ps more, so the aim is L = 40 ps at FF.
Repair pads the inputs of an SRAM whose lead falls short.

After the tree is built, each SRAM keeps the leaf buffer that the tree gave
it, and the leaf's input is moved up to an ancestor net of the tree, with
the leaf at its own size or at BUFx12f or BUFx16f. The tap whose lead,
measured at FF on the placed wires, lies nearest L wins, a shortfall
counting twice. A tap is refused if its wire moves the mean clock of the
SRAM's drivers by more than 2 ps, because a load near the root delays the
whole tree: taking an SRAM onto such a net moved them by 2 to 44 ps in run
13. The lead is therefore a choice among the tree's levels and differs from
SRAM to SRAM. The tree stage reports each lead
(``reports/memory_clock_lead.txt``).

The SRAM inputs give up the lead in setup at SS, which is 1.6 to 2.0 times
the FF lead for the tree's buffers. At 80 ps the lane's worst SRAM input
keeps about +200 ps, the cluster's query buffer about +23 ps and its
result buffer about +132 ps (run 11, sign-off's extraction). The read
paths gain the lead: the lane's worst read, an SRAM into the line slots
of the bound loop with the 240 ps derated read, from +449 ps, and the
cluster's from +496 ps and +522 ps. Hold at the SRAM outputs is no concern,
because the early read alone is 196 ps. The 20 ps of hold uncertainty on
SRAM clock pins of section 18.7 is dropped, and the SRAM inputs are
repaired against the 8 ps of every end plus the guard band. The worst SRAM
input hold at FF with sign-off's extraction was +19.0 ps in release 1.1
(``wd_in[21]``, estimate) and must stay at or above zero.

18.8.4 Lane pins
~~~~~~~~~~~~~~~~

The lane's inputs had 0 ps of minimum input delay and its outputs 0 ps of
minimum output delay, counted from the register from which its port budgets
count (its reference). Inside the cluster most inputs are driven by a top
register through at least its clock to QN and a wire, and ``scan_in[8:0]``
by the cluster's scan ports through the top's wire, which the lane did not
credit, so 1,013 of its hold buffers sat behind its inputs, four times over
in the chip. ``make lane-pin-budget`` reads the final layouts at FF: the
lane alone gives its reference (123.9 ps on ``clk``), and the cluster, with
the lanes' views, gives at every pin of every copy the earliest arrival
(inputs) or the latest arrival that the loads at the top need, hold
requirement less uncertainty (outputs), counted from the reference's clock
edge in that copy. Each pin group's budget is its extreme over the four
copies less a margin of 10 ps, rounded down to a whole ps. An input's
minimum input delay is its earliest arrival less the margin, and an output's
minimum output delay is minus its latest need less the margin.

The margin holds 6 ps for the difference between the flow's extraction and
sign-off's at the top, and 4 ps for the cluster's rebuild. Read with
sign-off's extraction, run 11's extremes differ from the flow's by at most
3.4 ps (``qload_newset``), inside that share.
Where the rebuilt cluster gives less, its own hold repair fixes the path
against the requirement that the lane's timing view carries at the pin. The
flat hold check at FF with every lane copy's parasitics is the proof of the
budget. The ring pins and ``scan_in[9]`` and ``scan_out[9]`` join one lane
to the next, so one budget serves both ends there and they keep 0 ps. The
budgets are given in the following table (run 11's layouts, flow's
extraction).

=====================  ===========  ==========
Pin group              Extreme      Budget
                       (ps)         (ps)
=====================  ===========  ==========
``fill_data``          17.4         in 7
``fill_valid``         23.8         in 13
``fill_desc``          56.2         in 46
``ctl_restart``        78.6         in 68
``qload_data``         31.0         in 21
``qload_thr``          24.4         in 14
``qload_pos``          37.5         in 27
``qload_newset``       38.7         in 28
``qload_slot``         38.9         in 28
``qload_query``        47.5         in 37
``qload_thr_valid``    50.2         in 40
``qload_word``         53.0         in 42
``qload_valid``        59.3         in 49
``thr_value``          28.1         in 18
``thr_query``          33.5         in 23
``thr_valid``          33.6         in 23
``score_credit``       14.5         in 4
``scan_in[8:0]``       39.4         in 29
``score_*``            6.7          out -17
``scan_out[8:0]``      6.2          out -17
``ctl_ready``          -11.0        out 0
``fill_free``          -12.4        out 0
=====================  ===========  ==========

The score outputs' group takes the extreme of ``score_id``, ``score_value``,
``score_query``, ``score_marker``, ``score_slot`` and ``score_valid``. Their
budget asks the lane to hold them 17 ps longer than release 1.1 did, which is
what the top's loads need; the lane's outputs leave their registers at 25 ps
or later, so this costs a few buffers. ``ctl_ready`` and ``fill_free`` keep
0 ps, at or below what the top needs. The same budgets hold in shift mode,
because the top drives the pins through the same tree. The lane's port
limits of sign-off carry the input budgets for both modes
(``signoff/lane_fast_ports.toml``), ahead of the common limits, whose
minimum of 0 ps binds every other port.

18.8.5 Cluster ports, other causes and notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's ports keep 0 ns of minimum external delay, as its limits
state, counted from the mean clock arrival of its registers. Their buffers
fall only by the smaller guard band (15 to 10 ps) and by the hold buffers'
larger delays. What remains is the hold requirement of the registers
behind the inputs, about 10 to 20 ps of delay on each input path with no
logic of its own.

144 of the cluster's 150 buffers of cause "other" sat in front of the fill
distributor's ``lane_fill_data`` and ``hold_fields`` registers, the rest on
five logic inputs of the handshakes. Those registers are clocked behind the
clock gate ``u_fill_distributor.u_data_gate`` through two more levels of
tree, and read sign-off's extraction about 32 ps later than the ungated
registers that launch into them through a single gate (run 11: launch
260.7 ps early, capture 293.6 ps late, 19.7 ps of it common-path pessimism
removed), with 42 ps of data path. The smaller guard band removes most of
them; the gated tree's lateness is the tree builder's balance of a gated
branch and is left as it stands.

The grade draws the L's notch at exactly half the box, x = 182.682 um,
3,383 sites from the west edge (GF-4), where the floor of an exact multiple
had come out one site lower. The polygon grows to 115,862.4 um^2. The box,
which is the die-area goal, does not change. The 1.0 outline stays as
released.

With fewer hold buffers behind the ports a port can drive a long wire
alone: in run 13 the cluster's ``ring_in_data[15]`` drove 35 fF to a buffer
189 um away and reached 0.30 ns of slew against 0.2 ns. The grade therefore
repairs electrical limits on the globally routed wires as well.

18.8.6 Targets
~~~~~~~~~~~~~~

Hold buffers at most 7% of the lane's placed cells, and at most 10,000 over
the four lanes and the top, half of release 1.1's 20,079, counted by
``make hold-causes`` on each level's final DEF. The expected result, before
the first layout of release 1.2, was about 900 in the lane and 2,300 at the
cluster, some 5,900 in the chip. Run 13 reached 340 in the lane (1.6% of
21,017 placed cells) and 1,330 at the cluster, 2,690 in the chip, with both
levels signed off. Every other bar of the grade stays as release 1.1 met it,
with the changes of this section.

18.9 Spare cells and ECO 3 (release 1.3)
----------------------------------------

Release 1.3 carries spare cells in both levels of the grade, so that a fault
found after tapeout can be fixed in the metal layers alone, and proves them
with a metal-only change, ECO 3. It also fixes three findings of the review
of release 1.2 (Sabik-VSE design review, findings RR-11 to RR-13). The grade keeps
its configuration names, function, netlist from synthesis, clock, outline,
budgets of section 18.2, Vt plan and the hold recovery of section 18.8.

18.9.1 Lane clock balance at the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's tree builder takes each lane's insertion delay from the lane's
timing view. Its clock tree paths run from the earliest sink to the latest,
and with the SRAM clock pins ahead (section 18.8.3) the earliest sink is an
SRAM tap: the FF view of release 1.2 gives 80.3 to 134.7 ps, while the
lane's registers average 123.9 ps. The builder set the lanes' clock pins so
that their latest sinks met the cluster's registers, and the lanes'
registers came about 16 ps ahead of the cluster's own at FF (run 13). Every
path from a lane output into the top then needed 16 ps more hold, and the
top paid 311 lane-pin hold buffers for it.

The cluster's tree therefore balances each lane on its registers. The
routed lane gives the mean clock latency of its registers at SS and FF
(``reports/register_latency.txt``), read with the lane's own extraction and
without the boundary driving cell, as the views are written, because the
cluster drives the pin with its own tree: with a BUFx2 on the pin the mean
reads 12.6 ps later at SS and 6.3 ps at FF. Once the tree stands, each
lane's error is its clock pin's arrival plus that mean, less the mean of
the cluster's own registers, at each corner (``reports/lane_clock_balance.txt``).
The choices for each lane are one or two buffers between its leaf and its
clock pin, placed at the pin, for a lane that comes early, and a leaf of
its own fed from the shared leaf's input or the net above it, placed at the
shared leaf or at the pin, for one that comes late. The choice with the
smallest error at the worse corner wins. A choice that moves a sample of
the cluster's registers (every 32nd by name) by more than 1 ps is refused,
because a load on an upper net moves the whole tree and the lanes balanced
before it. The router takes the lanes' long leaf nets to M6 and M7, whose
resistance is about 60% of M5's, on which the tree is estimated, so the
balance reads clock wires on M6.

The target is the lanes' register mean within 5 ps of the cluster's own at
FF and at SS, read by the flat check. A buffer or a tree level scales by
about 1.7 to 1.9 from FF to SS, while a long clock wire scales by about 1,
so a lane behind a longer wire than the others is later at FF than at SS
and no choice brings both corners in. Lanes 2 and 3 share a leaf at the
east end of the south arm and keep such a spread, as run 15 gives.

18.9.2 Port paths in the flat check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's port budgets count from the register nearest the mean clock
arrival of the cluster's own registers, which is what sign-off sees with the
lanes as hardened blocks and what Sabik-VSE cluster integration notes give
chip integration. The flat check read the same constraints with the lanes flat,
so its reference also averaged every lane register, and it reported the
port paths without judging them. It now takes the reference from the
cluster's own registers at the same corner and judges the port paths with
the rest: setup at SS, hold at SS and FF, in both modes.

18.9.3 Spare cells
~~~~~~~~~~~~~~~~~~

Every spare group holds the cells given in the following table, all LVT.
The mix follows the gates that the lane's two routed ECOs took (ECO 1: 183
cells, ECO 2: 46, by the patch reports of release 1.0; section 15.4 gives
189 and 50 from trial synthesis) and those that ECO 3 takes (section
18.9.5).

=============  ======  =====  ===================================================
Kind           Cell    Count  Reason
=============  ======  =====  ===================================================
inverter       INVx1   3      the most used cell of both ECOs (43 and 12), and
                              with NAND2 or NOR2 every AND and OR
NAND2, NOR2    x1      2 + 2  two-input logic of any kind; ECO 1 used 15 NOR2
                              and 18 OR2, ECO 3 gates each bank's drop
AOI22, OAI22   x1      1 + 1  the and-or merges of read multiplexers and
                              enables (ECO 1 and 2: 42 AO21, AO32, AO221,
                              AO332 and OA cells), a register's reset and
                              write-enable multiplexer
XOR2, XNOR2    x1      1 + 1  sums and compares (ECO 1's subtractor: 14 FAx1 and
                              14 XOR and XNOR cells)
buffer         BUFx4f  1      a repeater for a wire across a bank strip (ECO 1's
                              margin wires reach about 170 um)
scan flop      SDFHx1  1      a register bit (ECO 1: 8, ECO 2: 10, ECO 3: 1 per
                              lane)
tie cells      TIEHI,  1 + 1  the group's own inputs; a used gate takes its
               TIELO          constants from them
=============  ======  =====  ===================================================

A group therefore has 15 cells (12 gates, one flop, two ties) in one row,
6.26 um wide and 1.69 um^2. The kit has no scan flop with a reset, so a used
spare flop takes its synchronous reset from the group's gates, as synthesis
builds every other register of the design. The flop of a group is clocked
by ``clk``, except in the group beside each ring node, whose flop is clocked
by ``ring_clk`` so that a fix on the ring side of a node has a register of
its own domain.

Groups are placed in two ways. A grid of groups is fixed before global
placement: one group at each point of a grid whose pitch is 24.0 x 22.3 um
in the lane and 26.0 x 26.0 um at the cluster, taking the nearest free row
span within a third of the pitch. A span must be clear of macros, halos,
placement blockages, taps and other groups by 0.54 um, so no group stands
in an SRAM halo or in a channel between lanes, and points that have no
such span nearby are skipped. No clock trunk is drawn before the tree, and
the tree builder routes around the fixed cells. Every standard cell then
lies within about 25 um of a group: half the diagonal of the grid cell is
16.4 um in the lane and 18.4 um at the cluster, and a group may stand up
to a third of the pitch off its point, so the straight-line distance from a
cell to the nearest group stays under 25 um (24.4 um at worst in the lane).
A route between them is up to about 1.4 times longer. The spare inventory
measures the distance on the final layout and fails above 25 um. One more group stands
beside each control unit: in the lane the read scheduler, the drop test of
each bank (its ``drop`` and ``bound_q`` registers), the register block and
the ring node, and at the cluster the ring node, the register block, the
top-k unit and the result writer. No unit has a region, so these groups are placed after
global placement, at the free span nearest the mean place of the unit's
registers, and fixed before detailed placement, which moves the unit's cells
off them.

The counts are given in the following table, against the placed cells of
release 1.2 (run 13).

===========================  ==========  ==========
Figure                       Lane        Cluster
===========================  ==========  ==========
grid groups                  26          39
control-unit groups          5           4
spare cells                  465         645
share of release 1.2 cells   2.2%        2.2%
spare area (um^2)            52.4        72.7
===========================  ==========  ==========

The outlines and their die goals stay, so the chip keeps the lane's
footprint, and the spares are counted in the utilization like any cell. The
lane's starting utilization rises from 45.96% to (3,501.1 + 5,617.9 +
52.4) / 19,842.2 = 46.22%. Keeping 46% with spares would need a core of
about 111.6 x 178.6 um and a new die goal, which the grade does not take.

Each gate input is tied to the group's TIEHI or TIELO cell in turn, and each
output is left open. The ties, the gates and their tie nets are marked
don't-touch, so repair neither buffers nor removes them. The flop's D is
tied low, its SE is on ``scan_en``, and its clock pin joins the ungated core
clock net before the tree, so the tree builder puts it on the nearest leaf
of that clock as it does every register; it is not marked don't-touch,
because the builder cannot move a don't-touch sink. Stitching takes it into
the chain of its stripe like any scan flop, and the chains are ordered
again behind the tree (section 18.8.2), so using the flop later changes
neither the tree nor the chains. The chain count stays 10 in the lane and
40 at the cluster, and each chain gains at most a few flops.

The checks treat the spares as follows. The scan shift check reads the
chain report and shifts through the spare flops like any other. The reset
check sees a spare flop take its tied D at the first clock edge, and its
output reaches only the next SI pin, so no control output depends on it.
The placement check's ``check_setup`` sees the flops' D pins driven by tie
cells, which are constants, and their clock on ``clk``. The equivalence
proof compares in functional mode, where a spare flop feeds only a
deselected SI pin and an open gate feeds nothing, so neither reaches an
output or a register. Spares are counted apart in the hold-cause, Vt and
size reports, and inside the power and leakage figures.

18.9.4 Spare inventory
~~~~~~~~~~~~~~~~~~~~~~

``make spare-inventory`` reads each level's final DEF and lists every spare
by group, kind and place, free or used, the largest distance from any
standard cell to the nearest group with a free cell of each kind, and the
distance from each control unit's registers to its group. It fails on a DEF
whose groups are incomplete or unreadable, and where a standard cell lies
more than 25 um from every group. The inventory is the input of the ECO
stage.

18.9.5 ECO 3
~~~~~~~~~~~~

ECO 3 adds DROP_OFF, bit 8 of each lane's MARGIN register (address 0x06),
which read 0 until now. Host software writes reserved bits as 0 on every
revision (Sabik-VSE cluster interfaces, section 6.4), so a write of the
margin alone leaves DROP_OFF at 0. The margin M stays bits [7:0]. DROP_OFF
is reset to 0 by the core reset and kept through a ring reset, like M.
While it is 1, that lane's drop test drops nothing: the lane scores every
line to plane 0, DROPPED does not count, FINISHED counts every line, and the
all-dropped flag of section 15.3 is not set. It lets silicon validation
tell a fault of the drop test from one of the scoring.

The bit gates the drop register of each bank, where the test's result is
registered in stage S5. A drop that the register does not take is no drop
anywhere: the scheduler then finishes the line or issues its next plane,
the counters and the score port see a finished line, and the survival
record of ECO 2 sees a line that survived its sign plane. The register
takes DROP_OFF as it stands in the cycle of its S5 stage. Its field of a
ring write to MARGIN done in core cycle w therefore applies to every test
whose S5 stage falls in cycle w + 1 or later, so a line in flight may be
dropped at an earlier plane and not at a later one, or the reverse. The
margin byte of the same write applies two cycles later, from the test whose
S3 stage falls in cycle w + 1 (section 15.2). Section 18.10.3 gives both
fields for every revision, and section 18.10.1 the fault that the
difference causes on this revision. DROPPED, FINISHED and
the all-dropped flag follow the tests as they were made: after a write that
sets DROP_OFF during a pass, DROPPED can still rise by the drops of up to
two tests already registered, and a pass whose lines of a bank were all
dropped after plane 7 before the write still sets the flag at its end. The
host writes DROP_OFF between searches, like MARGIN.

With DROP_OFF set in every lane before a search's first pass, no line is
dropped, every line is scored exactly and enters its list on merit, so the
list is the exact one whatever MARGIN holds. With DROP_OFF set in some lanes
only, or written during a search, the other lanes still drop against T + M,
and the list is bounded lane by lane as section 15.2 bounds it: every
returned score is exact, and every vector of lane i missing from it scores
below T_final + M_i, or equal to T_final and left out by the order of equal
scores. M_i is the largest margin, bits [7:0], that lane i held during the
search while its DROP_OFF was 0, and 0 for a lane whose DROP_OFF was 1 for
the whole search.

The revision identifiers change to 0x5A11 in the lane and 0x5A02 at the
cluster. SCRATCH2 stays a scratch register, because host code may use it.

In the RTL the change is a patch of the grade's sources, applied after ECO 1
and ECO 2 (``eco/eco3_dropoff.patch``), with its tests
(``eco/eco3_tests.patch``). It adds to each lane one flop (DROP_OFF), its
next state (reset, write of MARGIN with bit 8 of the data, hold), bit 8 of
MARGIN's read word, a gate on each bank's drop register input, and bit 0 of
the ID's read word. At the cluster it changes bits 1 and 0 of the ID's read
word. Mapped onto the spare kinds this is about 13 to 16 gates and the flop
per lane and 2 to 4 gates at the cluster (run 15 took 18 gates and the flop
in each lane and 5 gates at the cluster). The drop gates of each bank come
from the bank's own drop-test group, the flop and its next state from the
register block's group, and the read bits from the groups nearest the
read multiplexer, so a lane uses at least four groups.

18.9.6 Metal-only method
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3 is a scripted stage on each level's routed database of the grade with
spares. Synthesis of the patched RTL is restricted to the spare kinds. The
patch script compares the new netlist with the routed one, reuses every net
of the routed netlist that is functionally equal to a net of the new one,
and lists the remaining gates and the one new flop. Each is mapped onto a
free spare of its kind, the nearest to the pins it connects, in the order of
the patch's fan-in, a flop only onto a spare flop on the register's own
clock, and the longest wire to a mapped spare is reported. A
used spare leaves its tie nets and takes its functional nets. Only the
changed nets lose their wires and are routed again, in incremental global
and detailed routing. No base cell is added, removed, moved or resized, and
no filler changes. The stage writes the netlist, DEF and GDS beside the
grade's (``build/fast/lane_eco3`` and ``build/fast/cluster_eco3``).

The sign-off configurations ``lane_fast-eco3`` and ``cluster_fast-eco3``
(``signoff/lane_fast_eco3.toml`` and ``signoff/cluster_fast_eco3.toml``) include the grade's locked limits and
have a ``[frozen]`` table whose start is the grade's final layout and which
keeps base layers, pins, pin order, outline and clock tree, with a goal of
zero on cells added, removed, moved and resized. They report spares used and
nets rerouted.

18.9.7 Timing of ECO 3
~~~~~~~~~~~~~~~~~~~~~~

The drop register's input path (stage S5, ``bound_q`` against the
threshold) is the only ECO 3 path inside the bound loop. It gains an
inverter and a NOR2 and their wires, and the test's last gate drives the
added wire as well. From the kit's SS tables, with an x1 gate driving the
test result: INVx1 and NOR2x1 take about 19 and 36 ps, the driver slows
from 13 to 34 ps behind 25 um of route each way, and the register's setup
rises by about 7 ps, so a spare 25 um away costs 78 to 87 ps and one 35 um
away on the diagonal up to 113 ps. Section 18.2 expected +115 ps on the
drop test at 0.909 ns, which such a spare would spend. The drop gates
must therefore come from a group beside the bank's drop register, the
bank's own drop-test group (section 18.9.3) or a grid group as near, which
costs about 50 ps. The ECO stage maps each gate onto the nearest free spare
of its kind and reports the slack of the path on the grade's final layout
before and after.

DROP_OFF's own register feeds both banks' gates. Mapped onto the register
block's group it drives about 40 to 60 um to each bank, and an SDFHx1 at SS
gives a slow edge on 20 fF or more, so the group's BUFx4f drives the net
where the electrical check asks for it. The path has a whole cycle and no
other logic. The identifier bits sit behind the address decode of the read
multiplexer, whose paths keep over 200 ps.

Hold of the new connections at FF: the flop's clock to QN is at least
25.5 ps with the early derate (section 18.8.2) and the gate adds at least
6 ps, about 31.5 ps with a short wire. The drop register needs its hold
plus 8 ps of uncertainty, the flow's guard band of 6 ps, and the skew
between the two leaves, 10 to 30 ps in the grade's tree, up to about 51 ps
in all. Where the path is short, the group's inverter pair and its buffer
are added in it (about 12 ps each at FF). The next-state loop of the
DROP_OFF register keeps about +14 ps on one leaf. The ECO stage reports
setup and hold of every changed path at both corners, and a path that fails
is mended with spares or a better route, never by moving or resizing a base
cell.

18.10 ECO 4 (release 1.4)
-------------------------

ECO 4 is the second metal-only change of the grade with spares, made on the
ECO 3 revision's routed layout at both levels. It fixes the one known fault
of the ECO 3 revision, in the hardware, and keeps the bound of section
18.9.5 as it is stated there, because host software and silicon validation
rely on the bound and not on the pipeline. The ECO 3 revision stays as
released (release 1.3), and the fault is its erratum (Sabik-VSE cluster
integration notes, section 12.1).

18.10.1 Fault
~~~~~~~~~~~~~

A drop test takes the margin in its S3 stage and DROP_OFF in its S5 stage,
two core cycles later. After a ring write that clears DROP_OFF during a
search, the tests whose S5 stage falls in the next two core cycles have
taken their margin while DROP_OFF was 1, and on the ECO 3 revision they can
drop against it. Such a margin is not counted in M_i, so the lane-by-lane
bound of section 18.9.5 can fail. The random margin run with DROP_OFF
written in mid-scan shows it at seeds 21 and 33 of seeds 1 to 40. There a
lane holds DROP_OFF at 1 and a margin of 255, a write clears DROP_OFF and
lowers the margin, and one of the first two tests after the write drops a
line against the margin of 255. The line is missing from the list although
it scores above T_final + M_i (Sabik-VSE design review, finding VF-1).

18.10.2 Function
~~~~~~~~~~~~~~~~

A test drops only if DROP_OFF was 0 in every cycle from the one in which it
took its margin (S3) to the one in which its result is registered (S5), so
that every drop uses a margin held while DROP_OFF was 0. The lane keeps two
delayed copies of DROP_OFF, one and two cycles old, and the drop register of
each bank takes DROP_OFF or either copy as the bit that holds its test
off. The copies are two flops a lane, shared by both banks, and follow
DROP_OFF whatever the state of the search.

A write that sets DROP_OFF therefore keeps ECO 3's timing, and applies from
the test whose S5 stage falls in the cycle after the write. A write that
clears it applies to the tests that take their margin after it, on every
plane: the tests whose S5 stage falls in the first two cycles after the
write still drop nothing.

Carrying DROP_OFF with the margin from S3 to S5 in each bank was rejected.
A test that gated its drop on the carried bit alone would let the tests of
the two cycles after a setting write drop against the margin they took
before it, while DROP_OFF reads 1 (Sabik-VSE design review, finding EF-3).
Keeping the setting timing would need the current DROP_OFF ORed with the
carried bit, which takes the same two flops in each bank that the shared
copies take once per lane.

MARGIN reads DROP_OFF itself in bit 8, not the copies. DROP_OFF and both
copies are reset to 0 by the core reset and kept through a ring reset, so a
search that starts in the first cycle after a core reset drops as usual,
and no control output is unknown after the reset. The kit has no scan flop
with a reset, so the copies take their reset from spare gates.

The revision identifiers change to 0x5A12 in the lane and 0x5A03 at the
cluster, so that software can tell the stepping.

18.10.3 Timing of a MARGIN write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write to a lane's MARGIN is done in core cycle w when the register
takes it at the end of that cycle. The ring is asynchronous to the core
clock, so w is not visible at the ports. The following table gives, field
by field, the first test in each bank of the lane to which the write
applies, by the cycle of that test's S3 and S5 stages. Tests of every plane
follow it, the sign plane included. The margin itself enters the test from
plane 5 down (section 15.2), so the tests of planes 7 and 6 use no margin,
but every test is held off by DROP_OFF.

=======================  ======================  ==============================
Field                    Revisions               First test the write applies to
=======================  ======================  ==============================
margin byte, [7:0]       eco, grade, ECO 3,      S3 in w + 1, S5 in w + 3
                         ECO 4
DROP_OFF set, [8]        ECO 3, ECO 4            S5 in w + 1
DROP_OFF cleared, [8]    ECO 3                   S5 in w + 1
DROP_OFF cleared, [8]    ECO 4                   S3 in w + 1, S5 in w + 3
=======================  ======================  ==============================

The tests whose S5 stage falls in cycles w + 1 and w + 2 use the margin held
before the write on every revision. On the ECO 4 revision a clearing write
holds those tests off, so they drop nothing, whatever their plane or margin.
What a test does not drop is counted as section 18.9.5 states: its line
goes on to its next plane or finishes, DROPPED does not count it, and
FINISHED counts it when it finishes. A sign-plane test held off this way
leaves its line alive after its sign plane, so the block of that bank and
pass sets nothing (section 15.3), even if the line drops at a later plane.
The other bank's block of the pass sets the flag as before. A setting
write lets DROPPED rise by at most the drops already registered, as in
ECO 3. The host writes MARGIN between searches on every revision, where
none of this arises.

18.10.4 Spares
~~~~~~~~~~~~~~

The ECO 3 revision's final layout leaves 384 free spares in the lane (30
flops, 89 inverters, 59 NAND2 and 59 NOR2, 31 AOI22, 25 OAI22, 30 XOR2, 31
XNOR2 and 30 buffers) and 554 at the cluster, by its spare inventory. In
the lane the change needs two spare flops for the copies, a gate on each
copy's input for its reset, the OR of the three bits, a gate pair on each
bank's drop register input, and the read bits 0 and 1 of the lane's ID. At the cluster it changes bit 0 of the ID's read word.

The patch script, run on that inventory, takes 14 spares in the lane from
six groups: the flops of ``spare_g02`` and ``spare_regs`` (the register
block's group), near DROP_OFF's own flop, which ECO 3 took from the grid
group ``spare_g03``, three NOR2, three
NAND2, four inverters, one AOI22 and one OAI22 from ``spare_g02``,
``spare_g03``, ``spare_g06``, ``spare_g07`` and ``spare_drop0``. The stage
adds the buffer of ``spare_g03`` where the ring node's valid net passes the
fanout limit, and its slew stage the buffer of ``spare_regs`` where the
valid register's inverted output passes the slew limit (section 18.10.5),
16 spares in all (run 18). Its
longest wire is 62.3 um, from the OAI22 of ``spare_g06`` to the ring node's
valid register (clocked by ``clk``), on the read path of the ID's bits. Each
bank's drop register takes a new NAND2 and inverter within 15 um of its D
pin. ECO 3's pair on that input is left in place with its inputs on their
nets and its output without a load, as are the other gates of ECO 3 whose
function the patch replaces, because a cell is never removed. At the cluster the ID's bit
0 takes a net of the base netlist that already carries 1 when ID is read,
so no spare is used and two nets change. The ECO stage reports the spares it
uses, and the spare inventory of each final layout gives each spare as
free, used by ECO 3 or used by ECO 4.

18.10.5 Timing of ECO 4
~~~~~~~~~~~~~~~~~~~~~~~

The drop register's path of each bank gains no gate level: ECO 3's gate on
its input takes the OR of three bits in place of one. It must keep at least
the ECO 3 revision's slack less 10 ps at SS, which the ECO 3 stage gives as
+85.1 ps (bank 0) and +98.3 ps (bank 1), so +75.1 and +88.3 ps.

The copies' paths run from DROP_OFF's flop to the first copy and from the
first copy to the second, each through the NOR2 of its reset, on leaves of
the core clock near the register block. Section 18.9.7 gives the hold at FF
of such a path: at least about 31.5 ps from the flop and a gate, against up
to about 51 ps of hold, uncertainty, guard band and skew between leaves
where the two flops sit far apart on the tree. The ECO stage reports the
hold of both at FF, and where either is short it is mended with a spare
inverter pair or buffer in the path, about 12 ps each, never by moving a
base cell. Both paths have a whole cycle for setup and no other logic.

A new load far from its driver can also take a reused net over the slew
limit of 200 ps, which no repair of the base saw. The ECO's second stage
reads the slew of every changed net on the routed change's extraction and,
where a pin is over the limit, gives the change's own loads on that net a
free spare buffer beside the driver, and routes the two nets again.

18.10.6 Method and frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 4 uses the method of section 18.9.6 on the ECO 3 revision's final
layout: the patched RTL (ECO 1, 2, 3 and then ``eco/eco4_drop_hold.patch``,
with its tests in ``eco/eco4_tests.patch``) synthesized to the spare kinds,
mapped onto free spares of the ECO 3 layout's inventory, and only the
changed nets routed again. The patch script reads ECO 3's patch report, so
that the spare flop that holds DROP_OFF is DROP_OFF's register and not a
spare. The stage writes the netlist, DEF and GDS beside ECO 3's
(``build/fast/lane_eco4`` and ``build/fast/cluster_eco4``).

The sign-off configurations ``lane_fast-eco4`` and ``cluster_fast-eco4``
include the grade's locked limits. Their ``[frozen]`` table starts from the
ECO 3 revision's final layout and keeps base layers, pins, pin order,
outline and clock tree, with goals of zero on cells added, removed, moved and
resized. The SRAMs and the lanes are cells of the base layers, so their
places are kept with the rest. The power grid is kept as well. The cluster's
grid-only layers, M8 and M9 and the vias that reach them (V7 and V8), are in
the ``layers`` of the table, here and in ``cluster_fast-eco3``. The other grid layers also carry signal routes, so
the special nets of both levels (rails, stripes and their vias) are
compared with the start's by ``make grid-check``, for ECO 4 on ECO 3 and
for every earlier ECO revision: ECO 1 and ECO 2 on the base and ECO 3 on the
grade.
