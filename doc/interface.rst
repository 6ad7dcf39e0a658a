============================
Sabik-VSE cluster interfaces
============================

1 Overview
==========

The cluster (``vse_cluster``) scores resident blocks of int8 vectors against up
to 16 int8 queries of 128 dimensions and returns the 16 best lines of each
query. It has four streaming ports and one register ring, all listed below.
Every stream follows AXI4-Stream rules: a transfer happens on a rising edge of
``clk`` where ``TVALID`` and ``TREADY`` are both high, and a source never
withdraws a beat once ``TVALID`` is high. The cluster drives every ``TREADY`` from a
register, independent of ``TVALID``.

A search runs in four phases:

1. Query load. The dispatcher sends 1 to 16 queries on the query port.
2. Fill and scan. The memory controller sends block sets on the fill port,
   which is open from query load on. Scanning starts once the query batch is
   complete and a block set is held by all four lanes.
3. End of scan. The memory controller sends the end-of-scan mark.
4. Result output. After the last score is inserted, the cluster streams 16
   results for every loaded query on the result port and returns to query
   load 5 cycles after the last result beat is taken.

2 Cluster ports
===============

The cluster's ports are listed in the following table. Widths are in bits.

=====================  =====  ====  =========  ==========================================
Port                   Width  Dir   Clock      Function
=====================  =====  ====  =========  ==========================================
``clk``                1      in               core clock, 1.0 GHz
``rst_n``              1      in    async      core reset, active low
``ring_clk``           1      in               register ring clock, 200 MHz
``ring_rst_n``         1      in    async      ring reset, active low
``fill_tdata``         256    in    clk        fill beat
``fill_tvalid``        1      in    clk
``fill_tready``        1      out   clk
``fill_tlast``         1      in    clk        not used, beat counts decide
``fill_tdest``         2      in    clk        lane number, 0 to 3
``fill_tuser``         1      in    clk        1 on a descriptor beat
``query_tdata``        128    in    clk        16 int8 elements
``query_tvalid``       1      in    clk
``query_tready``       1      out   clk
``query_tlast``        1      in    clk        not used, beat counts decide
``query_tuser``        1      in    clk        on the eighth beat: last query of the batch
``result_tdata``       64     out   clk        one result entry
``result_tvalid``      1      out   clk
``result_tready``      1      in    clk
``result_tlast``       1      out   clk        rank 15 of a query
``ring_in_data``       16     in    ring_clk   ring word in
``ring_in_valid``      1      in    ring_clk
``ring_out_data``      16     out   ring_clk   ring word out
``ring_out_valid``     1      out   ring_clk
``scan_en``            1      in               scan shift enable
``scan_in``            40     in    shift      scan chain inputs
``scan_out``           40     out   shift      scan chain outputs
=====================  =====  ====  =========  ==========================================

``scan_en`` must be 0 in functional mode. In the RTL, chains 0 to 36 are wired
to the lanes' scan ports, which the lane RTL ties to 0, and ``scan_out`` of
chains 37 to 39 is 0. The chains are inserted in the netlist (Sabik-VSE
cluster specification, section 12).

3 Query port
============

3.1 Format
----------

A query is eight beats of 16 int8 elements, element ``16 b + i`` of beat ``b``
in ``query_tdata[8 i + 7 : 8 i]``. The count of beats alone ends a query, and
``query_tlast`` is not used. Queries are numbered 0, 1, 2, ... in the order
they arrive.

A batch ends with the query whose eighth beat has ``query_tuser`` = 1, or with
the sixteenth query. ``query_tuser`` is ignored on other beats.

3.2 Flow control
----------------

``query_tready`` is 1 only in the query-load phase, from the cycle after the
core domain leaves reset until the batch has ended. It also falls for five
cycles after the eighth beat of each query, while that query is written into
the query buffer.

Loading a query clears the valid bit of its threshold, so a query never
inherits the threshold of an earlier query of the same number.

4 Fill port
===========

4.1 Packets
-----------

Each lane receives its part of a block set as one packet on the fill port,
addressed by ``fill_tdest``: one descriptor beat (``fill_tuser`` = 1) followed
by exactly 256 data beats (``fill_tuser`` = 0). The count of data beats ends a
packet, and ``fill_tlast`` is not used. A lane's part holds two blocks of up to
32 lines, one for each read bank.

The descriptor beat carries, for bank ``k`` (0 or 1):

===========================  ========================================
Field                        Bits of ``fill_tdata``
===========================  ========================================
base vector ID of block k    ``[64 k + 23 : 64 k]``
line count of block k        ``[64 k + 37 : 64 k + 32]``, 0 to 32
end-of-scan mark             ``[255]``, 0 in a lane descriptor
===========================  ========================================

A line count above 32 is taken as 32. Other bits are ignored. Data beat ``w``
(0 to 255) holds word ``w`` of both blocks: bank 0's in ``fill_tdata[127:0]``
and bank 1's in ``fill_tdata[255:128]``. Word ``8 l + m`` is plane ``m`` of
line ``l``: bit ``d`` is bit ``m`` of element ``d`` of the line. Plane 7 is the
sign plane. A line's vector ID is its block's base ID plus ``l``, modulo 2^24.
Lines at or beyond the line count are never scanned, and their words may hold
anything. A data beat addressed to a lane that has no open packet is
discarded.

4.2 Order of packets
--------------------

Block sets are numbered in the order they arrive. The packets of one set may
be sent to the four lanes in any order and interleaved beat by beat, but every
lane's packet of set ``s`` must be complete before any beat of set ``s + 1``
is sent. A set starts scanning only when all four lanes hold it.

The cluster does not check this rule. It holds back a descriptor addressed to
a lane that already has its packet of the open set, and every later beat waits
behind the held descriptor. A controller that breaks the order therefore
stalls the port for good, because the beats that would complete the open set
are queued behind the held descriptor.

4.3 End of scan
---------------

The end-of-scan mark is a single beat with ``fill_tuser`` = 1 and
``fill_tdata[255]`` = 1. ``fill_tdest`` and ``fill_tlast`` are ignored. A set
is open from the cycle the port takes its first descriptor until every lane
holds its packet. The mark closes the open set. A lane that is partway
through its packet is padded with zero data beats up to the 256th, and a lane
that has no packet of the set is given an empty one, a lone descriptor with
both line counts 0. Lines below the line count whose words were padded are
scanned as zero vectors. The set then starts like any other, and the search
ends once every set has been scanned against every query. A mark with no set
open closes nothing. The mark may come before the batch is complete, and the
search then ends once the batch is complete and every set has been scanned.

4.4 Flow control
----------------

``fill_tready`` is 0 while the core domain is in reset and until every lane
has reported that it is out of reset, a few cycles after release. It falls in
the cycle after the end-of-scan mark is taken and stays 0 through result
output, until the cluster returns to query load.

While no descriptor is held and no end-of-scan mark has been taken,
``fill_tready`` is 1 in every cycle, so the port accepts one beat per cycle,
descriptors and data beats alike. A set's four packets of 257 beats each thus
take 1,028 cycles when the controller offers a beat in every cycle.

A descriptor is held inside the cluster when its lane has no free memory pair
(section 8.2) or already has its packet of the open set. The port then takes
at most one more beat and holds ``fill_tready`` at 0 until the held descriptor
can go. Data beats of an open packet are never held for want of memory.

5 Result port
=============

Results are sent after the last score of the search has been inserted. For
each query of the batch, in query order, 16 beats are sent in rank order, the
best first. ``result_tlast`` is 1 on the sixteenth beat of each query.

=================  ==================  ==========================================
Field              Bits                Meaning
=================  ==================  ==========================================
score              ``[23:0]``          two's complement
vector ID          ``[47:24]``
query              ``[51:48]``         query number
valid              ``[52]``            0 where fewer than 16 lines were scanned
rank               ``[56:53]``         0 to 15
reserved           ``[63:57]``         0
=================  ==================  ==========================================

An entry with valid = 0 has score and vector ID 0. ``result_tvalid`` stays high
until each beat is taken, and the port holds its beat while ``result_tready``
is 0.

Ranking orders by score, the higher first, and between equal scores by vector
ID, the lower first. Lines equal in score and vector ID are separate lines,
and each can take a place in the list. The list of a query is the exact top
16 of every line scanned against it, whatever order the lanes finish in.

6 Register ring
===============

6.1 Words and packets
---------------------

The ring carries 16-bit words on ``ring_clk``, one a cycle while
``ring_in_valid`` is 1. Every packet is two words in consecutive cycles: a
header and a data word.

===========  ==========  ===================================================
Header bits  Field       Values
===========  ==========  ===================================================
``[15:14]``  kind        0 read request, 1 write request, 2 reply, 3 error reply
``[13:11]``  hop         node number for a request: 0 cluster, 1 to 4 lanes 0 to 3
``[10:8]``   reserved    0
``[7:0]``    address     register address
===========  ==========  ===================================================

The nodes stand in the order cluster, lane 0, lane 1, lane 2, lane 3, and the
ring leaves the cluster after lane 3. A node takes a request whose hop is 0 and
passes any other request on with its hop less one. Replies pass unchanged. A
request that no node takes leaves on ``ring_out`` as it came, less the hops.

The node answers a request with a reply of the same address and hop 0. A read
reply carries the register's value in its data word, a write reply the value
written. The kind is 3 (error) for an address that is not in the node's map
and around a core reset (section 7). An error reply carries the written value
for a write and 0 for a read. A write answered with kind 3 changes no
register. A write to a read-only register is ignored and answered with
kind 2.

6.2 Rules
---------

Only one request may be outstanding on the whole ring. The host sends the next
request only after the reply to the previous one has left ``ring_out``. A word
that passes the cluster leaves ``ring_out`` 7 ``ring_clk`` cycles after it
entered ``ring_in``. A reply leaves 13 ``ring_clk`` cycles after its request's
header entered, but a kind 3 reply that the ring side gives itself around a
core reset can leave from 10. Each of the two synchronizers that a request and
its reply cross can add one ``ring_clk`` cycle, and a request held after a
ring reset (section 7.2) waits until at most 10 ``ring_clk`` cycles after
``ring_rst_n`` rose, so a host that has no reply 23 ``ring_clk`` cycles after
the header entered takes the request as lost.

A node drops every word that reaches it while it holds a request, passing
words included, from the cycle after the request's data word until its
reply's data word is sent. A node that takes a header not followed by a word
in the next cycle drops it with no reply. A header that passes the node goes
on alone. The next word after a gap is always taken as a header.

6.3 Cluster registers (hop 0)
-----------------------------

The cluster's register map is given in the following table.

=======  ==========  ====  =======  ================================================
Address  Name        Type  Reset    Content
=======  ==========  ====  =======  ================================================
0x00     ID          RO    0x5A01   block identifier; 0x5A02 in the grade's ECO 3 revision, 0x5A03 in its ECO 4 revision
0x01     STATUS      RO    0x0000   [1:0] phase (0 load, 1 scan, 2 scan after the end-of-scan mark, 3 output), [6:2] queries loaded, [7] end-of-scan seen; [6:2] and [7] read 0 from the return to query load
0x02     SETS        RO    0x0000   block sets started in this search
0x03     SCRATCH     RW    0x0000   no function
0x04     INSERTS     RO    0x0000   list insertions in this search, bits [15:0]
=======  ==========  ====  =======  ================================================

SETS and INSERTS keep their values after a search and are cleared when the
first query of the next batch is loaded.

6.4 Lane registers (hops 1 to 4)
--------------------------------

Every lane has the register map below. Addresses 0x06 and 0x07 are reserved
in the base revision, where they read 0 and ignore writes. The eco revision
gives them the margin and the all-dropped flag (Sabik-VSE cluster
specification, sections 15.2 and 15.3).

=======  ==========  ====  =======  ================================================
Address  Name        Type  Reset    Content
=======  ==========  ====  =======  ================================================
0x00     ID          RO    0x5A10   lane identifier; 0x5A11 in the grade's ECO 3 revision, 0x5A12 in its ECO 4 revision
0x01     STATUS      RO    0x0000   [7:0] passes finished since the counters were cleared
0x02     FINISHED    RO    0x0000   lines that reached plane 0 and passed, bits [15:0]
0x03     DROPPED     RO    0x0000   lines dropped, bits [15:0]
0x04     SCRATCH     RW    0x0000   no function
0x05     SCRATCH2    RW    0x0000   no function
0x06     MARGIN      RW    0x0000   eco revision: [7:0] drop-test margin M for planes 5 to 0, [15:8] read 0; ECO 3 and ECO 4 revisions: [8] DROP_OFF, [15:9] read 0; base: reads 0
0x07     FLAG        RC    0x0000   eco revision: [0] a block ended with every line dropped after its sign plane, [15:1] read 0; base: reads 0
=======  ==========  ====  =======  ================================================

Type RC means that any write clears the register, whatever the data, and the
write reply carries the value written. A write to MARGIN applies from the
planes whose weight stage follows the write, so it should be made between
searches. Both registers take the core reset like the others.

The grade's ECO 3 revision adds DROP_OFF, bit 8 of MARGIN, written and read
with the margin. While it is 1 the lane drops no line: every line is scored
to plane 0, DROPPED stays, FINISHED counts every line and FLAG is not set. A
write applies from the drop tests whose register stage follows it, so it
should be made between searches, like the margin (Sabik-VSE cluster
specification, section 18.9.5). With DROP_OFF set in every lane before the
first pass of a search, the lists are exact whatever MARGIN holds. The
revision's identifiers read 0x5A11 in every lane and 0x5A02 at the cluster.

The ECO 4 revision keeps the register map of ECO 3 and fixes one fault of
it. On ECO 3, a write that clears DROP_OFF during a search lets the drop
tests of the next two core cycles drop against the margin held before the
write, so the bound of the list can fail. On ECO 4 a write that clears
DROP_OFF applies, like the margin byte, from the tests whose weight stage
follows the write, and the tests already past that stage drop nothing. A
write that sets DROP_OFF applies as on ECO 3. The cycle-level rules are
given in Sabik-VSE cluster specification, section 18.10.3. The revision's
identifiers read 0x5A12 in every lane and 0x5A03 at the cluster.

Software writes every reserved bit as 0 on every revision. A bit that is
reserved in one revision can be given a function in a later one, as bit 8
of MARGIN is, and a 1 written there would then change the function. The
identifiers and the read-back of a write of 0x00FF to MARGIN tell the
revisions apart, as the following table gives.

=====================  ==========  ==========  =========================
Revision               Lane ID     Cluster ID  MARGIN after 0x00FF
=====================  ==========  ==========  =========================
base                   0x5A10      0x5A01      0x0000
eco, 1.1 GHz grade     0x5A10      0x5A01      0x00FF
grade with ECO 3       0x5A11      0x5A02      0x00FF
grade with ECO 4       0x5A12      0x5A03      0x00FF
=====================  ==========  ==========  =========================

Software then writes MARGIN with the value it means to use.

The counters wrap. They keep their values after a search and are cleared when
the first pass of the next search is committed to the lane, so a search with
no block set leaves them as the search before it left them.

7 Resets
========

7.1 Reset and release
---------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, in the
cluster and in every lane. Each is asserted asynchronously and released
through a two-flop synchronizer of its domain at each level, so a domain
leaves reset at the second rising edge of its clock after its pin rises. Every
register takes its reset synchronously, and both clocks must run while either
reset is asserted. ``ring_clk`` may stop while no request is outstanding,
outside a reset and the 10 ``ring_clk`` cycles after each release.

At power-up both resets must be asserted together for at least 6 ``ring_clk``
cycles. The reset handshake of the ring nodes is held in flops without a
reset, and it starts from a known state only if the two resets overlap
(Sabik-VSE cluster specification, section 11.2).

While the core domain is in reset, ``fill_tready``, ``query_tready`` and
``result_tvalid`` are 0. While the ring domain is in reset, ``ring_out_valid``
is 0, and every word on ``ring_in`` is dropped, including words sampled at the
first two ``ring_clk`` edges after ``ring_rst_n`` rises. After either reset, a
stream transfer may be offered in the first cycle and is taken as soon as the
port's ready signal is 1, and a ring request may be sent from the third
``ring_clk`` edge after ``ring_rst_n`` rises. After resets of both domains
that overlap, or where one begins within 10 ``ring_clk`` cycles after the
other's release, power-up included, a request sent up to 10 ``ring_clk``
cycles after the later release may get kind 3 and is not done, and a later
request is served.

7.2 Reset of one domain
-----------------------

The outcome of a reset of one domain while the other domain runs is given in
the following table. No ring request is replayed or invented, and every
request gets at most one reply.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - Ring reset alone
   * - search
     - Aborted. Queries, lists, thresholds, block sets and counters are lost.
       The cluster returns to query load. The next query beat is taken as the
       first beat of a new batch, and fill data beats are discarded until a
       descriptor, so the dispatcher restarts at a query and the memory
       controller at a set.
     - Goes on untouched.
   * - memory contents
     - Kept, and never read before they are written again.
     - Kept.
   * - registers
     - Back to their reset values, SCRATCH included.
     - Unchanged, apart from a write that reached the core side.
   * - ring words
     - Keep moving through every node.
     - Cleared.
   * - request outstanding at the reset
     - One reply. It has kind 2 if the node had done the access and its
       reply reached the ring side before the reset did, and kind 3
       otherwise.
     - No reply, and the host sends it again. A write is done at most once.
       It is done if it reached the core side before the reset did, and it
       is never repeated.
   * - new request
     - Kind 3 while the core domain is in reset. Up to 10 ``ring_clk`` cycles
       after ``rst_n`` rises it may still get kind 3, and a later request is
       served.
     - Held by the node until its handshake ends, within 10 ``ring_clk``
       cycles after ``ring_rst_n`` rises, and then served. It is never
       refused, unless the ring reset began within 10 ``ring_clk`` cycles
       after ``rst_n`` rose (section 7.1).

8 Lane ports
============

Every lane port on ``clk`` is registered inside the lane, and the cluster may
use 60% of the core period on each side of the boundary. The ring ports on
``ring_clk`` pass through the decode of the lane's ring node before their
first register. Lane ports are listed in the following table.

=====================  =====  ====  ================================================
Port                   Width  Dir   Function
=====================  =====  ====  ================================================
``clk``, ``rst_n``     1      in    core clock and reset, synchronized in the lane
``ring_clk``           1      in    ring clock
``ring_rst_n``         1      in    ring reset, synchronized in the lane
``scan_en``            1      in    scan shift enable
``scan_in``            10     in    chains 0 to 8 on ``clk``, chain 9 on ``ring_clk``
``scan_out``           10     out
``fill_valid``         1      in    beat for this lane
``fill_desc``          1      in    descriptor beat
``fill_data``          256    in    beat, as on the cluster's fill port
``fill_free``          1      out   pulse: one memory pair returned to filling
``qload_valid``        1      in    query word for a slot
``qload_slot``         1      in    slot 0 or 1
``qload_word``         2      in    word 0 to 3: planes 2w (bits 127:0) and 2w+1
``qload_data``         256    in
``qload_query``        4      in    query number
``qload_pos``          14     in    P, the sum of the query's positive elements
``qload_thr``          24     in    the query's threshold T
``qload_thr_valid``    1      in    T is valid
``qload_newset``       1      in    the pass starts the next block set
``thr_valid``          1      in    threshold broadcast
``thr_query``          4      in
``thr_value``          24     in
``score_valid``        1      out   word toward the top-k unit
``score_marker``       1      out   1: end of pass marker, 0: score
``score_slot``         1      out   slot of the pass
``score_query``        4      out
``score_value``        24     out   score, two's complement
``score_id``           24     out   vector ID
``score_credit``       1      in    pulse: one score word taken by the hub
``ctl_restart``        1      in    pulse: the search has ended
``ctl_ready``          1      out   lane is out of reset
``ring_in_data``       16     in
``ring_in_valid``      1      in
``ring_out_data``      16     out
``ring_out_valid``     1      out
=====================  =====  ====  ================================================

The cluster passes ``rst_n`` and ``ring_rst_n`` to the lanes as they come from
its pins. It opens the fill port only after it has seen ``ctl_ready`` from
every lane.

8.1 Passes
----------

A pass scans one block set against one query. The passes of a search run in
the order (set 0, query 0), (set 0, query 1), ..., (set 0, query N-1),
(set 1, query 0), and so on. Pass ``p`` uses slot ``p mod 2``. The cluster
loads a slot with four ``qload`` words in order. Every word carries the
query's current threshold from the table of the top-k unit, and the word with
``qload_word`` = 3 commits the slot and enables its pass. ``qload_query``,
``qload_pos``, ``qload_thr``, ``qload_thr_valid`` and ``qload_newset`` are
taken from that word.

``qload_newset`` is 1 for the first pass of each set, including pass 0. A
commit with ``qload_newset`` = 1 switches the lane to its other memory pair,
and the first one after reset or ``ctl_restart`` selects pair 0. A commit with
``qload_newset`` = 0 scans the pair of the commit before it.

The cluster loads the slot of pass ``p + 2`` only after all four lanes have
sent the end-of-pass marker of pass ``p``, and commits a pass with
``qload_newset`` = 1 only when every lane holds that set and at least four
cycles after the set's last fill beat went to any lane.

8.2 Fill
--------

Every descriptor beat moves filling to the other memory pair and restarts the
write address at 0, and the data beats that follow are written at consecutive
addresses. Sets therefore fill the pairs alternately, starting with pair 0
after reset and after ``ctl_restart``, and an empty packet may be a descriptor
alone.

A pair returns to filling once a pass with ``qload_newset`` = 1 has been
committed on the other pair and no committed pass still uses it. A pass stays
committed until its end-of-pass marker is queued. The lane then sends one
``fill_free`` pulse. It sends at most one a cycle, so when both pairs are
freed together, pair 1's pulse follows a cycle later. ``ctl_restart`` frees
both pairs without a pulse.

The cluster keeps a credit count for each lane, starts it at 2 after reset
and after ``ctl_restart``, takes one for each descriptor it forwards and
returns one for each ``fill_free`` pulse.

8.3 Scores
----------

The lane holds four credits toward the hub after reset, and ``ctl_restart``
leaves them unchanged. It sends a word only while it holds a credit, and the
hub returns one with ``score_credit`` each time it takes a word from its queue
for that lane. After the last score of a pass, the lane sends an end-of-pass
marker for it, with the pass's slot and query and with value and ID 0.
Markers are sent in pass order, and each takes a place in the lane's score
queue and a hub credit like a score. Scores and markers of one lane arrive in
the order sent.

8.4 Thresholds
--------------

A slot takes ``thr_value`` when ``thr_query`` equals its query and the value
is greater than the slot's threshold, or the slot has none. At a commit, a
broadcast for the committed query in the same cycle is merged with
``qload_thr`` by taking the larger, or the broadcast alone if
``qload_thr_valid`` is 0. ``ctl_restart`` leaves both slots without a threshold.

The top-k unit broadcasts the threshold of a query whenever an insertion
leaves its list full, which is the insertion that fills the list and every
later one.
