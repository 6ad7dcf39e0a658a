============================
Sabik-VSE cluster interfaces
============================

1 Overview
==========

The cluster (``vse_cluster``) scores resident blocks of int8 vectors against up
to 16 int8 queries of 128 dimensions and returns the 16 best lines of each
query. It has four streaming ports and one register ring, all listed below.
Every stream follows AXI4-Stream rules: a transfer happens on a rising edge of
``clk`` where ``TVALID`` and ``TREADY`` are both high, a source never withdraws
a beat once ``TVALID`` is high, and ``TREADY`` may depend on ``TVALID``.

A search runs in four phases:

1. Query load. The dispatcher sends 1 to 16 queries on the query port.
2. Fill and scan. The memory controller sends block sets on the fill port.
   Scanning starts once the query batch is complete and a block set is held by
   all four lanes.
3. End of scan. The memory controller sends the end-of-scan mark.
4. Result output. After the last score is inserted, the cluster streams 16
   results for every loaded query on the result port and then returns to
   query load.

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
``fill_tlast``         1      in    clk        last beat of a lane packet
``fill_tdest``         2      in    clk        lane number, 0 to 3
``fill_tuser``         1      in    clk        1 on a descriptor beat
``query_tdata``        128    in    clk        16 int8 elements
``query_tvalid``       1      in    clk
``query_tready``       1      out   clk
``query_tlast``        1      in    clk        last (eighth) beat of a query
``query_tuser``        1      in    clk        with ``query_tlast``: last query of the batch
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

``scan_en`` must be 0 in functional mode. In the RTL the scan ports are wired
to the lanes' scan ports, which the lane RTL ties to 0. The chains are
inserted in the netlist.

3 Query port
============

3.1 Format
----------

A query is eight beats of 16 int8 elements, element ``16 b + i`` of beat ``b``
in ``query_tdata[8 i + 7 : 8 i]``. ``query_tlast`` is 1 on the eighth beat and
0 on the others. Queries are numbered 0, 1, 2, ... in the order they arrive.

A batch ends with the query whose eighth beat has ``query_tuser`` = 1, or with
the sixteenth query. ``query_tuser`` is ignored on other beats.

3.2 Flow control
----------------

``query_tready`` is 1 only in the query-load phase, after reset has been
released and before the batch has ended. A beat with ``query_tlast`` = 0 on the
eighth beat, or 1 on another beat, is taken as if the flag were correct; the
count of beats decides the query boundary.

Loading a query clears the valid bit of its threshold, so a query never
inherits the threshold of an earlier query of the same number.

4 Fill port
===========

4.1 Packets
-----------

Each lane receives its part of a block set as one packet on the fill port,
addressed by ``fill_tdest``: one descriptor beat (``fill_tuser`` = 1) followed
by 256 data beats (``fill_tuser`` = 0), the last with ``fill_tlast`` = 1.
A lane's part holds two blocks of up to 32 lines, one for each read bank.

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
anything.

4.2 Order of packets
--------------------

Block sets are numbered in the order they arrive. The packets of one set may
be sent to the four lanes in any order and interleaved beat by beat, but every
lane's packet of set ``s`` must be complete before any beat of set ``s + 1``
is sent. A set starts scanning only when all four lanes hold it.

The cluster does not check this rule. A controller that sends set ``s + 2`` to
a lane before another lane has set ``s`` can find ``fill_tready`` low for
good, because that lane has no free memory until set ``s`` starts.

4.3 End of scan
---------------

The end-of-scan mark is a single beat with ``fill_tuser`` = 1,
``fill_tdata[255]`` = 1 and ``fill_tlast`` = 1. ``fill_tdest`` is ignored.
It closes the current set: a lane that has no packet of that set is given an
empty one (both line counts 0). It then ends the search once every set has
been scanned against every query. An end-of-scan mark with no set open closes
nothing.

4.4 Flow control
----------------

``fill_tready`` is 0 while the core domain is in reset, in the first cycles
after its release until every lane is ready, during result output, and from
the end-of-scan mark until the results of that search have been sent. It is
also 0 for a descriptor beat addressed to a lane whose two memory pairs both
hold sets that are not finished. Once a lane's descriptor is taken, that
lane's 256 data beats are never refused for want of memory.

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
ID, the lower first. The list of a query is the exact top 16 of every line
scanned against it, whatever order the lanes finish in.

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
written. The kind is 3 (error) for an address that is not in the node's map or
when the node's core domain is in reset. A write to a read-only register is
ignored and answered with kind 2.

6.2 Rules
---------

Only one request may be outstanding on the whole ring. The host sends the next
request only after the reply to the previous one has left ``ring_out``. Words
that arrive while a node is holding a request are lost with no reply.

6.3 Cluster registers (hop 0)
-----------------------------

The cluster's register map is given in the following table.

=======  ==========  ====  =======  ================================================
Address  Name        Type  Reset    Content
=======  ==========  ====  =======  ================================================
0x00     ID          RO    0x5A01   block identifier
0x01     STATUS      RO    0x0000   [1:0] phase (0 load, 1 scan, 2 drain, 3 output), [6:2] queries loaded, [7] end-of-scan seen
0x02     SETS        RO    0x0000   block sets started in this search
0x03     SCRATCH     RW    0x0000   no function
0x04     INSERTS     RO    0x0000   list insertions in this search, bits [15:0]
=======  ==========  ====  =======  ================================================

SETS and INSERTS keep their values after a search and are cleared when the
first query of the next batch is loaded.

6.4 Lane registers (hops 1 to 4)
--------------------------------

Every lane has the register map below. Addresses 0x06 and 0x07 are reserved for
later revisions; in this revision they read 0 and ignore writes.

=======  ==========  ====  =======  ================================================
Address  Name        Type  Reset    Content
=======  ==========  ====  =======  ================================================
0x00     ID          RO    0x5A10   lane identifier
0x01     STATUS      RO    0x0000   [7:0] passes finished in this search
0x02     FINISHED    RO    0x0000   lines that reached plane 0 and passed, bits [15:0]
0x03     DROPPED     RO    0x0000   lines dropped, bits [15:0]
0x04     SCRATCH     RW    0x0000   no function
0x05     SCRATCH2    RW    0x0000   no function
0x06     (reserved)  RO    0x0000
0x07     (reserved)  RO    0x0000
=======  ==========  ====  =======  ================================================

The counters wrap. They keep their values after a search and are cleared when
the first pass of the next search is committed to the lane.

7 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain of every
level. Each is asserted asynchronously and released through two flip-flops of
its domain at each level.

A core reset alone aborts the search. Queries, lists, thresholds, block sets
and counters are lost, and memory contents are kept but never read before they
are written again. While the core domain is in reset, ``fill_tready`` and
``query_tready`` are 0 and ``result_tvalid`` is 0. The ring keeps running:
every node whose core domain is in reset answers a request with an error reply,
and a request that was outstanding when the reset began is answered once, with
an error reply, unless its reply had already been sent. The ring side holds the
reset indication until the core side acknowledges it after release, so even a
reset shorter than a ``ring_clk`` period is seen.
A request that reaches a node within 10 ``ring_clk`` cycles after ``rst_n`` is
released may still get an error reply, and a later one is served.

A ring reset alone clears the words on the ring, and ``ring_out_valid`` is 0
while it lasts. A request that was outstanding is lost with no reply, and the
host sends it again. A register write that has reached the core side is done
once and never repeated, and no reply is sent for a request made before the
reset. Scanning goes on untouched.

After either reset is released, a transfer may be offered in the first cycle.
It is taken as soon as the port's ready signal is 1.

8 Lane ports
============

Every lane input and output is registered inside the lane. The cluster may use
60% of the core period on each side of the boundary. Lane ports are listed in
the following table.

=====================  =====  ====  ================================================
Port                   Width  Dir   Function
=====================  =====  ====  ================================================
``clk``, ``rst_n``     1      in    core clock and reset
``ring_clk``           1      in    ring clock
``ring_rst_n``         1      in    ring reset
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

8.1 Passes
----------

A pass scans one block set against one query. The passes of a search run in
the order (set 0, query 0), (set 0, query 1), ..., (set 0, query N-1),
(set 1, query 0), and so on. Pass ``p`` uses slot ``p mod 2``. The cluster
loads a slot with four ``qload`` words; the word with ``qload_word`` = 3
commits the slot and enables its pass. ``qload_query``, ``qload_pos``,
``qload_thr``, ``qload_thr_valid`` and ``qload_newset`` are taken from that
word. ``qload_newset`` is 1 for the first pass of each set, including pass 0.

The cluster loads the slot of pass ``p + 2`` only after all four lanes have
sent the end-of-pass marker of pass ``p``, and commits a pass with
``qload_newset`` = 1 only when every lane holds that set and at least four
cycles after the set's last fill beat went to any lane.

8.2 Fill
--------

After reset and after ``ctl_restart`` a lane has two free memory pairs. Sets
fill them alternately, starting with pair 0. The cluster keeps a credit count
for each lane, starts it at 2 and takes one for each descriptor it forwards;
``fill_free`` returns one. A lane frees a pair when it has begun the next set
and no context still reads the pair. ``ctl_restart`` frees both pairs without
a pulse.

8.3 Scores
----------

The lane keeps four credits toward the hub after reset. It sends a score word
only while it holds a credit, and the hub returns one with ``score_credit``
each time it takes a word from its queue for that lane. After the last score
of a pass, the lane sends an end-of-pass marker for it, with the pass's slot
and query. Scores and markers of one lane arrive in the order sent.

8.4 Thresholds
--------------

A slot takes ``thr_value`` when ``thr_query`` equals its query and the value
is greater than the slot's threshold, or the slot has none. The top-k unit
broadcasts the threshold of a query whenever an insertion changes the 16th
entry of a full list.
