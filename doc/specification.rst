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

=======  ===============  =====================================  ==================
Level    Module           Placed                                 Cells (estimate)
=======  ===============  =====================================  ==================
lane     ``vse_lane``     four times, as a hardened partition    25,000
cluster  ``vse_cluster``  once, as the top                       15,000 of its own
=======  ===============  =====================================  ==================

The cluster places about 115,000 cells, 40,000 of them unique, and 18 SRAMs.
It is built in the ASAP7 PDK for a 1.0 GHz core clock.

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

After plane ``m`` the partial score is a(m) 2^m, and a(0) is the score. The
largest score is 2^21 = 2,097,152 (every element -128 in both), and the
smallest is -128 x 127 x 128 = -2,080,768.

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
with its planes and P. A reloaded slot thus cannot test against the threshold
of the query that held it before.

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
hold it. A memory pair returns to filling only when no context holds it and
every query has finished with it, and until then the lane refuses its next
descriptor.

The memory controller must complete every lane's packet of block set ``s``
before it sends any beat of set ``s + 1`` (Sabik-VSE cluster interfaces,
section 4.2). A lane frees a memory pair only after the next set has started.
A controller that runs one lane ahead can leave that lane with no free memory
while another lane still lacks set ``s``, and because no beat can be withdrawn
under AXI4-Stream the cluster then waits for good. The cluster does not check
the order.

The fill port's end-of-scan mark (Sabik-VSE cluster interfaces, section 4.3)
closes the last set. A lane that has no packet of that set is given an empty
one with zero lines, and the set then starts like any other. The search ends
when every set has been scanned against every query, and results are sent
after the last score is inserted.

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
       fill credits of each lane, turns the end-of-scan mark into empty
       packets.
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
     - a(m) = 2 a(m+1) + p(m), and R(m) from P.
   * - S5 test
     - t+5
     - Drop test against the T of the context's slot.
   * - S6 update
     - t+6
     - Context marked ready, dropped or finished. A freed context takes the
       next line.

A finished line needs a score-port entry. The scheduler reserves one when it
starts the read of the last plane of a line and releases it if the line drops,
so no score is lost when the hub falls behind. A context that finds no free
entry waits, and the bank serves another context meanwhile. Sixteen entries
cover the 14 lines that the two banks of a lane can finish in one seven-cycle
round.

6 Threshold path
================

A finished score must change the T seen by all four lanes within 8 cycles
when no other lane competes. The planned path is given in the following
table. It takes 6 cycles and leaves two for registers that the corner of the
L may need.

=====  =================  ==================================================
Cycle  Place              Event
=====  =================  ==================================================
0      lane S5            last-plane test passed, score registered
1      lane score port    score leaves the lane
2      hub                pipeline register near the top-k unit
3      top-k unit         insertion, list and T registered
4      hub                T pipeline register
5      lane               ``thr_`` input register
6      lane S5            first drop test with the new T
=====  =================  ==================================================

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
     - Word 16 q + r is rank r of the saved list of query q, with score in
       bits 23:0, vector ID in bits 47:24 and valid in bit 52. Other bits
       are 0.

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

Every lane port is registered inside the lane, and the cluster may use 60% of
the core period on each lane input and output (Sabik-VSE cluster interfaces,
section 8).

Clock-domain crossings exist only inside the ring nodes. Every crossing path
is constrained by ``set_max_delay 1.0`` with ``set_false_path -hold``. The
data of a request or reply is held from before its toggle changes until the
toggle has been synchronized, at least two destination cycles, so only the
delay needs a bound. The 1.0 ns bound keeps the skew between bits that cross
separately below one core period, which the reset handshake of section 11
relies on.

10 Register ring
================

The ring runs through the cluster's node and then lanes 0 to 3, one stage per
node on ``ring_clk`` (Sabik-VSE cluster interfaces, section 6). The ring side
of a node holds the request it has taken (kind, address and data) and changes
its request toggle, which crosses into ``clk`` through a two-flop synchronizer.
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
synchronizer of its domain at each level. Registers take a synchronous reset
from that synchronizer, because no ASAP7 scan flop has an asynchronous reset,
and only control state is reset. No port accepts a transfer while the logic
behind it is in reset.

The outcome of a reset of one domain alone is given in the following table,
in the terms of Sabik-VSE cluster interfaces, section 7.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - Ring reset alone
   * - search
     - Aborted. Queries, lists, thresholds, block sets and counters are lost.
     - Goes on untouched.
   * - SRAM contents
     - Kept, and never read before they are written again.
     - Kept.
   * - stream ports
     - ``fill_tready``, ``query_tready`` and ``result_tvalid`` are 0.
     - Unchanged.
   * - ring words
     - Keep moving.
     - Cleared, and ``ring_out_valid`` is 0 while the reset lasts.
   * - new request to a node
     - Error reply until the node's ring side has seen the release.
     - Held by the node after release and served when the handshake ends.
   * - request outstanding at the reset
     - Answered once with an error reply, unless its reply was already sent.
     - Lost with no reply. The host sends it again.
   * - write that has reached the core side
     - Lost with the registers.
     - Done once and never repeated.

After either reset is released, a transfer may be offered in the first cycle
and is taken as soon as the port's ready signal is 1. How long a node may go
on giving error replies after ``rst_n`` is released is bounded in Sabik-VSE
cluster interfaces, section 7.

11.2 Reset handshake
--------------------

Each domain's reset is held in a flag until the other domain acknowledges it.
The flags, the acknowledgements and the toggles are flops that keep running
through either reset, so a core reset shorter than one ``ring_clk`` period
still leaves its flag set until the ring side has seen it. The handshake for a
reset of domain A, seen by domain B, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Step
     - Side
     - Action
   * - 1
     - A
     - The reset sets A's flag. A stops acting on toggles.
   * - 2
     - B
     - On seeing the flag, B ends its part of any request, clears its own
       toggles and then raises its acknowledgement.
   * - 3
     - A
     - On seeing the acknowledgement, A clears its own toggles, even while
       its reset lasts. A drops its flag once its reset has been released.
   * - 4
     - B
     - On seeing the flag fall, B drops its acknowledgement and resumes.
   * - 5
     - A
     - On seeing the acknowledgement fall, A resumes.

In step 2 of a core reset, the ring side answers an outstanding request once
with an error reply, unless its reply was already sent, and answers every
request with an error reply until step 4. In step 2 of a ring reset, the core
side completes an access it has already taken and discards its reply, and
takes no new one. A flag seen in the same cycle as a request toggle wins.

Each side clears its toggles at an earlier edge than the handshake signal it
changes next, and compares toggles again only two of its own cycles after it
resumes. A toggle and the flag or acknowledgement that covers it therefore
cannot be seen in the wrong order, even though they cross separately. A new
reset of A between steps 3 and 5 sets the flag again only after the
acknowledgement has fallen, and no edge of the handshake is lost. No request is
replayed or invented, and no node waits for a reply that cannot come.

At power-up both resets must be asserted together for at least 16
``ring_clk`` cycles. The handshake then runs in both directions before release
and leaves every toggle at 0.

12 Scan
=======

Scan is full scan. Apart from the reset synchronizers, whose flops clear
asynchronously (``DFFASRHQNx1``) and stay off the chains, every flop is an
ASAP7 ``SDFH`` cell. That cell has only an inverted output (QN), and a chain
therefore inverts at each flop. The scan shift simulation must expect the
parity of each chain.

Chains hold the flops of one clock domain each, at most 1,000 flops, and are
stitched by placement. A lane has ten chains, nine on ``clk`` and one on
``ring_clk`` (Sabik-VSE cluster interfaces, section 8), and they come out on
lane ports. At the top, cluster chain ``9 i + c`` (``c`` from 0 to 8) runs
through a segment of the top's own ``clk`` flops and then through chain ``c``
of lane ``i``. Cluster chain 36 holds every ``ring_clk`` flop: the top's own,
then chain 9 of lanes 0, 1, 2 and 3 in turn. Chains 37 to 39 hold only the
top's ``clk`` flops. The 1,000-flop bound counts every part of a chain.

Clock gates are ``ICGx1`` cells behind the clock-gate wrapper, with SE on
``scan_en``, which keeps the gated clocks running in shift mode. ``scan_en`` is
distributed by a buffer tree at each level.

13 Floorplans
=============

13.1 Lane
---------

The lane is a rectangle with width to height 1:1.6. Its utilization at the
start, the standard-cell area of the scan netlist plus the SRAM area over the
core area, is 46%. The outline is derived from the estimate as follows, and
every figure is an estimate:

* 25,000 cells at an assumed average of 0.12 um^2 take 3,000 um^2.
* The four SRAMs take 4 x 16.72 x 84.0 = 5,618 um^2.
* The core is (3,000 + 5,618) / 0.46 = 18,735 um^2, about 108 x 173 um.

Each SRAM column stacks two macros with 4 um of margin, 2 x 84.0 + 4 =
172 um, which leaves 1 um of the estimated height. If the outline from the
synthesized netlist comes out shorter than 172 um, the floorplan is redrawn
before placement.

The placement inside the lane is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Object
     - Place
     - Orientation
   * - bank 0 SRAMs
     - column at the west edge, SRAM 0 south, SRAM 1 north
     - MY, pins facing east
   * - bank 1 SRAMs
     - column at the east edge, SRAM 0 south, SRAM 1 north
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
interfaces, section 8). Along 108 um that is a pitch of 0.152 um, about three
M5 tracks of 0.048 um per pin, and the pins lie on M5. Signals and supply use
M1 to M6, and the M6 straps of the grid are the supply pins of the lane.

13.2 Cluster
------------

The cluster is an L, its bounding box with the northeast quarter cut out for
the memory controller of the channel. The outline runs through the corners
(0, 0), (360, 0), (360, 205), (180, 205), (180, 410) and (0, 410) um. The
sizes follow from the lane estimate and are estimates:

* The width is three lanes, two 12 um channels and 6 um at each side,
  3 x 108 + 2 x 12 + 2 x 6 = 360 um.
* The height is 5 um below the south arm, 173 um of lane, a 49 um hub strip,
  173 um of lane 0 and 10 um above it, 410 um.
* The area is 110,700 um^2, of which the lanes take 74,736 um^2.

The placement is given in the following table. Coordinates are in um.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Object
     - Place
     - Orientation
   * - lanes 1, 2 and 3
     - south arm, x = 6 to 114, 126 to 234 and 246 to 354, y = 5 to 178
     - MX, pins facing north
   * - lane 0
     - northwest quarter, x = 66 to 174, y = 227 to 400
     - R0, pins facing south
   * - hub
     - y = 178 to 227 west of x = 180 and y = 178 to 205 east of it, with the
       top-k unit and fill distributor at the inner corner
     -
   * - query buffer, result buffer, loader, result writer and ring node
     - west strip, x = 0 to 60, y = 227 to 410
     - SRAMs MY, pins facing east

Plain channels between lanes are at most 12 um wide. The pins of the cluster
are assigned to edges as the following table shows.

=======================================  ===========================  ====
Edge                                     Ports                        Pins
=======================================  ===========================  ====
notch edges, near the inner corner       fill                         262
west                                     query and result             199
south                                    ring, clocks, resets, scan   119
=======================================  ===========================  ====

The cluster routes signals on M1 to M7 and crosses the lanes on M7. Its grid
uses M8 and M9 and reaches the M6 straps of the lanes through via stacks.

14 Power
========

The static drop limit of 3% per rail is divided between the levels, because
their drops add. The cluster has 2.0%, from its supply sites to the lane pins
and its own cells, and the lane has 1.0%, from its pins to its cells.
Every SRAM is counted at 5 mW (estimate), 20 mW per lane and 90 mW for the
cluster.

The cluster is fed at supply sites on M9 rather than over every stripe. The
sites form a 40 um square array for each net on the M9 stripes, standing for
the vias of the accelerator's grid above the cluster.

Current enters a lane only where the via stacks of the cluster land on its M6
straps. Those landings are at most 20 um apart along every strap of each net,
at the same offsets in every lane, R0 and MX alike. MX mirrors only y and the
M6 straps run east to west, so the offsets along a strap are set by the M9
stripes alone. The x origins of the lanes (6, 66, 126 and 246 um) differ by
multiples of 60 um, and M9 stripes every 20 um for each net give all four
lanes the same landings, with VDD at lane x = 10 + 20 k um and VSS at
20 + 20 k um for k = 0 to 4. The IR run of the lane uses these landings as
its sources rather than feeding every pin.

15 Later changes
================

Two changes to the lane will follow the base revision as ECOs. The first adds
an 8-bit margin register M, reset to 0, to the threshold side of the drop test
from the third plane on (planes 5 to 0). T + M stays within 24 bits. The
second adds a sticky flag to the ring node, set when a block ends with every
line dropped after its sign plane and cleared by a ring write. Each change
adds or moves at most 1% of the instances of a level, keeps the SRAM placement,
pins, outline, power grid and clock tree, and joins its new flops to existing
clock leaf nets and scan chains.

The base leaves room for them as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Room
     - Base revision
     - Used by
   * - register addresses
     - 0x06 and 0x07 of every lane read 0 and ignore writes, with a read-back
       input for each
     - M and the flag
   * - drop-test timing
     - at least 100 ps of setup slack at SS on every path into the drop test
     - the margin term
   * - placement density
     - below 60% around the drop test and the ring node
     - both changes

16 Read banks
=============

The number of read banks per lane, ``READ_BANKS``, may be 1, 2 or 3 and is
planned at 2. A lane has 2 x ``READ_BANKS`` SRAMs, and the throughput of
section 8 scales with it. The value is settled after the first trial
synthesis, and Sabik-VSE cluster interfaces is written for 2.

A value of 3 needs a third SRAM column pair (a lane of about 133 x 212 um,
estimate), a fill writer that steps across three banks because a 256-bit beat
holds two of the three words, and a top-k unit that takes two insertions per
cycle. These must be drawn and reviewed, as Sabik-VSE design review, finding
DR-10, asks, before the parameter is set to 3.
