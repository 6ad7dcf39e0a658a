diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,10 +67,10 @@
       "+test=drop",
       "+test=random +seed=1",
       "+test=random +seed=2 +margin=40",
+      "+test=random +seed=21 +margin=40",
       "+test=burst",
-      "+test=short",
+      "+test=short +next=onequery",
       "+test=scales",
-      "+test=onequery",
       "+test=fillorder",
       "+test=core_reset",
       "+test=ring_reset",
diff -ruN a/designs/lane.json b/designs/lane.json
--- a/designs/lane.json
+++ b/designs/lane.json
@@ -68,10 +68,10 @@
       "+test=drop",
       "+test=random +seed=1",
       "+test=random +seed=2 +margin=40",
+      "+test=random +seed=21 +margin=40",
       "+test=burst",
-      "+test=short",
+      "+test=short +next=onequery",
       "+test=scales",
-      "+test=onequery",
       "+test=fillorder",
       "+test=core_reset",
       "+test=ring_reset",
diff -ruN a/model/test_vse_model.py b/model/test_vse_model.py
--- a/model/test_vse_model.py
+++ b/model/test_vse_model.py
@@ -568,8 +568,8 @@
 
     def test_register(self):
         cluster = vm.Cluster()
-        self.assertEqual(cluster.read_lane_register(0, vm.REG_ID), 0x5A11)
-        self.assertEqual(cluster.read_cluster_register(vm.REG_ID), 0x5A02)
+        self.assertEqual(cluster.read_lane_register(0, vm.REG_ID), 0x5A12)
+        self.assertEqual(cluster.read_cluster_register(vm.REG_ID), 0x5A03)
         for written, read in ((0x01FF, 0x01FF), (0xFFFF, 0x01FF), (0xFE00, 0x0000), (0x0100, 0x0100),
                               (0x00FF, 0x00FF)):
             self.assertEqual(cluster.write_lane_register(3, vm.REG_MARGIN, written), written)
@@ -672,6 +672,168 @@
         self.assertEqual(cluster.stats["dropped"], 2 * vm.LANES * vm.BLOCK_LINES * len(self.queries))
 
 
+#---- Drop hold ----
+
+LOOP_CYCLES = 7
+WRITE_CYCLE = 100
+
+
+def long_line():
+    """Scores 126 P + 256 against margin_query and keeps a bound of
+    127 P + 256 down to plane 1, so only the test after plane 0 drops it."""
+    line = [126] * vm.DIMS
+    line[2] = line[3] = -128
+    return line
+
+
+def timed_search(query, lines, start, writes, first_test):
+    """One margin_query over warm_set, then a set of lines given as (lane,
+    bank) to a list. Every MARGIN starts at start and takes the writes
+    (lane, cycle, data) made during the search. The sign-plane test of line
+    l has its S5 stage in cycle first_test(lane, bank, l), and each later
+    plane's test follows one bound loop behind."""
+    test_set = flag_set(None, lines)
+    cluster = vm.Cluster()
+    for lane in range(vm.LANES):
+        cluster.write_lane_register(lane, vm.REG_MARGIN, start)
+    for data, last, user in vm.query_beats(query, True):
+        cluster.query_beat(data, last, user)
+    for block_set in (warm_set(), test_set):
+        for beat in vm.set_beats(block_set):
+            cluster.fill_beat(*beat)
+    cluster.fill_beat(*vm.end_of_scan_beat())
+    for lane, cycle, data in writes:
+        cluster.write_lane_register(lane, vm.REG_MARGIN, data, cycle)
+
+    def test_cycle(set_index, lane, bank, line, q, plane):
+        if set_index == 0:
+            return 0
+        return first_test(lane, bank, line) + LOOP_CYCLES * (vm.SIGN_PLANE - plane)
+
+    beats = cluster.results(test_cycle=test_cycle)
+    listed = [vm.decode_result(word)["vector_id"] for word, _ in beats]
+    return cluster, listed
+
+
+def first_drop(sign_test, planes, after):
+    """Plane of the first of the given planes whose test is registered in
+    cycle after or later, or None."""
+    for m in planes:
+        if sign_test + LOOP_CYCLES * (vm.SIGN_PLANE - m) >= after:
+            return m
+    return None
+
+
+class DropHold(unittest.TestCase):
+
+    def setUp(self):
+        self.rng = random.Random(71)
+        self.query = margin_query(self.rng)
+        self.warm_planes = 16 * vm.PLANES
+
+    def line_planes(self, cluster):
+        return cluster.stats["planes"] - self.warm_planes
+
+    def finished(self, cluster, lane):
+        """Lines of the lane's set 1 that finished, warm lines left out."""
+        return cluster.stats["lane_finished"][lane] - 2 * vm.BANKS
+
+    def test_clearing_write_holds_two_cycles(self):
+        """DROP_OFF with a margin of 255, cleared with a margin of 255 or 0
+        in cycle w: no test registered in w + 1 or w + 2 drops, and a test
+        from w + 3 on takes the new margin."""
+        near = offset_line(100)
+        for sign_test in range(WRITE_CYCLE - 40, WRITE_CYCLE + 4):
+            for cleared in (0x0FF, 0x000):
+                cluster, listed = timed_search(self.query, {(0, 0): [near]}, 0x1FF, [(0, WRITE_CYCLE, cleared)],
+                                               lambda lane, bank, line: sign_test)
+                plane = first_drop(sign_test, range(vm.MARGIN_PLANE, -1, -1), WRITE_CYCLE + 3) if cleared else None
+                self.assertEqual(cluster.stats["lane_dropped"][0], int(plane is not None))
+                self.assertEqual(self.finished(cluster, 0), int(plane is None))
+                self.assertEqual(0x1000 in listed, plane is None)
+                self.assertEqual(self.line_planes(cluster), vm.PLANES if plane is None else vm.SIGN_PLANE - plane + 1)
+
+    def test_sign_plane_and_flag(self):
+        """A block of one line that drops after its sign plane: a clearing
+        write holds the sign-plane test of w + 1 and w + 2, the line drops at
+        its next test and the block sets no flag."""
+        cold = bounded_line(self.rng, -128, -1)
+        for sign_test in range(WRITE_CYCLE - 10, WRITE_CYCLE + 6):
+            cluster, _ = timed_search(self.query, {(1, 0): [cold]}, 0x1FF, [(1, WRITE_CYCLE, 0x000)],
+                                      lambda lane, bank, line: sign_test)
+            plane = first_drop(sign_test, range(vm.SIGN_PLANE, -1, -1), WRITE_CYCLE + 3)
+            self.assertEqual(cluster.stats["lane_dropped"][1], 1)
+            self.assertEqual(self.line_planes(cluster), vm.SIGN_PLANE - plane + 1)
+            self.assertEqual(cluster.flags, [False, sign_test >= WRITE_CYCLE + 3, False, False])
+
+    def test_held_last_test_finishes(self):
+        """A line that only the test after plane 0 drops finishes when that
+        test is held, and FINISHED counts it."""
+        for last_test in range(WRITE_CYCLE - 1, WRITE_CYCLE + 5):
+            sign_test = last_test - LOOP_CYCLES * vm.SIGN_PLANE
+            cluster, listed = timed_search(self.query, {(2, 1): [long_line()]}, 0x1FF, [(2, WRITE_CYCLE, 0x0FF)],
+                                           lambda lane, bank, line: sign_test)
+            dropped = last_test >= WRITE_CYCLE + 3
+            self.assertEqual(cluster.stats["lane_dropped"][2], int(dropped))
+            self.assertEqual(self.finished(cluster, 2), int(not dropped))
+            self.assertEqual(self.line_planes(cluster), vm.PLANES)
+            self.assertNotIn(0x1000 + 64 * 2 + 32, listed)
+
+    def test_setting_write(self):
+        """A write that sets DROP_OFF in cycle w holds every test from w + 1
+        on, and a block whose sign-plane test came before it sets the flag."""
+        cold = bounded_line(self.rng, -128, -1)
+        near = offset_line(50)
+        for sign_test in range(WRITE_CYCLE - 16, WRITE_CYCLE + 4):
+            cluster, listed = timed_search(self.query, {(3, 0): [cold], (3, 1): [near]}, 0x0FF,
+                                           [(3, WRITE_CYCLE, 0x1FF)], lambda lane, bank, line: sign_test)
+            near_dropped = sign_test + LOOP_CYCLES * (vm.SIGN_PLANE - vm.MARGIN_PLANE) <= WRITE_CYCLE
+            cold_dropped = sign_test <= WRITE_CYCLE
+            self.assertEqual(cluster.stats["lane_dropped"][3], int(near_dropped) + int(cold_dropped))
+            self.assertEqual(self.finished(cluster, 3), 2 - int(near_dropped) - int(cold_dropped))
+            self.assertEqual(0x1000 + 64 * 3 + 32 in listed, not near_dropped)
+            self.assertEqual(cluster.flags[3], cold_dropped)
+
+    def test_margin_byte_two_cycles_later(self):
+        """With DROP_OFF at 0 throughout, a margin written in cycle w applies
+        from the test whose S3 stage falls in w + 1."""
+        near = offset_line(100)
+        for five_test in range(WRITE_CYCLE - 2, WRITE_CYCLE + 6):
+            sign_test = five_test - LOOP_CYCLES * (vm.SIGN_PLANE - vm.MARGIN_PLANE)
+            raised, _ = timed_search(self.query, {(0, 1): [near]}, 0x000, [(0, WRITE_CYCLE, 0x0FF)],
+                                     lambda lane, bank, line: sign_test)
+            lowered, _ = timed_search(self.query, {(0, 1): [near]}, 0x0FF, [(0, WRITE_CYCLE, 0x000)],
+                                      lambda lane, bank, line: sign_test)
+            plane = first_drop(sign_test, range(vm.MARGIN_PLANE, -1, -1), WRITE_CYCLE + 3)
+            self.assertEqual(self.line_planes(raised), vm.SIGN_PLANE - plane + 1)
+            self.assertEqual(lowered.stats["lane_dropped"][0], int(five_test <= WRITE_CYCLE + 2))
+
+    def test_read_back_and_core_reset(self):
+        """MARGIN reads DROP_OFF as written, not as the tests still see it,
+        and a core reset leaves nothing held for the next search."""
+        cold = bounded_line(self.rng, -128, -1)
+        cluster, _ = timed_search(self.query, {(1, 0): [cold]}, 0x1FF, [(1, WRITE_CYCLE, 0x023)],
+                                  lambda lane, bank, line: WRITE_CYCLE + 1)
+        self.assertEqual(cluster.read_lane_register(1, vm.REG_MARGIN), 0x023)
+        self.assertEqual(cluster.drop_setting(1, WRITE_CYCLE + 2), (0xFF, True))
+        self.assertEqual(cluster.drop_setting(1, WRITE_CYCLE + 3), (0x23, False))
+        cluster.write_lane_register(1, vm.REG_MARGIN, 0x1FF, WRITE_CYCLE + 9)
+        self.assertEqual(cluster.drop_setting(1, WRITE_CYCLE + 10), (0x23, True))
+        cluster.core_reset()
+        self.assertEqual(cluster.read_lane_register(1, vm.REG_MARGIN), 0)
+        self.assertEqual(cluster.drop_setting(1, 1), (0, False))
+        with self.assertRaises(ValueError):
+            cluster.write_lane_register(1, vm.REG_MARGIN, 0x100, 5)
+            cluster.write_lane_register(1, vm.REG_MARGIN, 0x000, 5)
+        cluster.core_reset()
+        cluster.write_lane_register(1, vm.REG_MARGIN, 0x100, 5)
+        for data, last, user in vm.query_beats(self.query, True):
+            cluster.query_beat(data, last, user)
+        cluster.fill_beat(*vm.end_of_scan_beat())
+        with self.assertRaises(ValueError):
+            cluster.search()
+
+
 #---- Result format ----
 
 class ResultFormat(unittest.TestCase):
diff -ruN a/model/vse_model.py b/model/vse_model.py
--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -24,15 +24,19 @@
 FILL_WIDTH   = 256
 PLANE_MASK   = (1 << DIMS) - 1
 
-# Registers of the ECO 3 revision
+# Registers of the ECO 4 revision
 REG_ID       = 0x00
 REG_MARGIN   = 0x06
 REG_FLAG     = 0x07
 MARGIN_MASK  = 0xFF
 MARGIN_PLANE = 5
 DROP_OFF_BIT = 8
-LANE_ID      = 0x5A11
-CLUSTER_ID   = 0x5A02
+LANE_ID      = 0x5A12
+CLUSTER_ID   = 0x5A03
+
+# A test takes its margin in S3 and is registered in S5, this many cycles
+# later, and drops only if DROP_OFF was 0 in each of those cycles.
+TEST_SPAN    = 2
 
 
 #---- Plane arithmetic ----
@@ -93,11 +97,14 @@
     return threshold + margin if m <= MARGIN_PLANE else threshold
 
 
-def scan_line(line_planes, query_planes, positive, threshold, margin=0):
+def scan_line(line_planes, query_planes, positive, threshold, margin=0, test=None):
     """Scan one line from the sign plane down.
 
     Returns (score, planes_read). The score is None when the line is dropped,
     including by the test after plane 0. A threshold of None never drops.
+    test, where given, maps a plane to the margin and the hold-off of the
+    test after it, in place of margin. A held test drops nothing, and the
+    line goes on to its next plane or finishes.
     """
     accumulator = 0
     for m in range(SIGN_PLANE, -1, -1):
@@ -107,7 +114,8 @@
         else:
             accumulator = 2 * accumulator + product
         bound = (accumulator << m) + remainder_bound(positive, m)
-        if threshold is not None and bound < drop_limit(threshold, margin, m):
+        test_margin, held = test(m) if test else (margin, False)
+        if threshold is not None and not held and bound < drop_limit(threshold, test_margin, m):
             return None, SIGN_PLANE - m + 1
     return accumulator, PLANES
 
@@ -304,6 +312,9 @@
         self.restart()
 
     def restart(self):
+        """A new search. MARGIN writes of the one before hold from its start."""
+        self.start         = list(zip(self.margins, self.drop_off))
+        self.timed         = [[] for _ in range(LANES)]
         self.queries       = []
         self.query_words   = []
         self.batch_done    = False
@@ -314,15 +325,50 @@
 
     #---- Lane registers ----
 
-    def write_lane_register(self, lane, address, data):
-        """Ring write to a lane. Returns the data of the reply, the value written."""
+    def write_lane_register(self, lane, address, data, cycle=None):
+        """Ring write to a lane. Returns the data of the reply, the value written.
+
+        A MARGIN write made during a search gives the core cycle w at whose
+        end the register takes it. One without a cycle is made between
+        searches and holds from the first test of the next one.
+        """
         if address == REG_MARGIN:
-            self.margins[lane]  = data & MARGIN_MASK
-            self.drop_off[lane] = bool((data >> DROP_OFF_BIT) & 1)
+            value = (data & MARGIN_MASK, bool((data >> DROP_OFF_BIT) & 1))
+            if cycle is None:
+                self.start[lane] = value
+                self.timed[lane] = []
+            elif self.timed[lane] and cycle <= self.timed[lane][-1][0]:
+                raise ValueError("MARGIN writes of lane %d out of order" % lane)
+            else:
+                self.timed[lane].append((cycle, value))
+            self.margins[lane], self.drop_off[lane] = value
         if address == REG_FLAG:
             self.flags[lane] = False
         return data
 
+    def margin_register(self, lane, cycle):
+        """(margin, DROP_OFF) that MARGIN of a lane holds during a core cycle."""
+        value = self.start[lane]
+        for written, timed_value in self.timed[lane]:
+            if written < cycle:
+                value = timed_value
+        return value
+
+    def drop_setting(self, lane, cycle=None):
+        """Margin and hold-off of a test of a lane registered in S5 in a cycle.
+
+        The test takes the margin of its S3 cycle. It is held off when
+        DROP_OFF was 1 in any cycle from its S3 to its S5, so a write that
+        clears DROP_OFF in cycle w still holds the tests of w + 1 and w + 2,
+        and one that sets it holds those from w + 1 on. Without a cycle the
+        register as written last applies.
+        """
+        if cycle is None:
+            return self.margins[lane], self.drop_off[lane]
+        margin = self.margin_register(lane, cycle - TEST_SPAN)[0]
+        held = any(self.margin_register(lane, c)[1] for c in range(cycle - TEST_SPAN, cycle + 1))
+        return margin, held
+
     def read_lane_register(self, lane, address):
         if address == REG_ID:
             return LANE_ID
@@ -401,7 +447,7 @@
 
     #---- Search ----
 
-    def search(self, drop=True, rng=None):
+    def search(self, drop=True, rng=None, test_cycle=None):
         """Score every set against every query. Returns the 16-entry lists.
 
         With drop set, lines are scanned against the current threshold and
@@ -410,13 +456,19 @@
         order. A lane with DROP_OFF set drops nothing and scores every line
         to plane 0. At the end of each pass, a lane whose bank admitted lines
         and dropped each of them after the sign plane sets its flag.
+
+        MARGIN writes made during the search need test_cycle, which gives
+        the cycle of the S5 stage of each test as test_cycle(set, lane, bank,
+        line, query, plane).
         """
         if not (self.batch_done and self.end_of_scan):
             raise StreamError("search is not complete")
+        if test_cycle is None and any(self.timed):
+            raise ValueError("MARGIN writes during a search need the cycles of the tests")
         lists = [TopList() for _ in self.queries]
         self.stats = {"finished": 0, "dropped": 0, "inserts": 0, "planes": 0,
                       "lane_finished": [0] * LANES, "lane_dropped": [0] * LANES}
-        for block_set in self.sets:
+        for set_index, block_set in enumerate(self.sets):
             for q, query in enumerate(self.queries):
                 query_planes = to_planes(query)
                 positive     = positive_sum(query)
@@ -424,14 +476,16 @@
                 for lane, lane_blocks in enumerate(block_set):
                     for bank, block in enumerate(lane_blocks):
                         for l in range(block["count"]):
-                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK, lane, bank))
+                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK, lane, bank, l))
                 if rng is not None:
                     rng.shuffle(lines)
                 admitted = set()
                 kept     = set()
-                for planes, vector_id, lane, bank in lines:
-                    threshold = lists[q].threshold() if drop and not self.drop_off[lane] else None
-                    score, planes_read = scan_line(planes, query_planes, positive, threshold, self.margins[lane])
+                for planes, vector_id, lane, bank, l in lines:
+                    def test(m, where=(set_index, lane, bank, l, q)):
+                        return self.drop_setting(where[1], test_cycle(*where, m) if test_cycle else None)
+                    threshold = lists[q].threshold() if drop else None
+                    score, planes_read = scan_line(planes, query_planes, positive, threshold, test=test)
                     self.stats["planes"] += planes_read
                     admitted.add((lane, bank))
                     if score is not None or planes_read > 1:
@@ -448,8 +502,8 @@
                     self.flags[lane] = True
         return lists
 
-    def results(self, drop=True, rng=None):
-        return result_beats(self.search(drop, rng))
+    def results(self, drop=True, rng=None, test_cycle=None):
+        return result_beats(self.search(drop, rng, test_cycle))
 
 
 #---- Convenience ----
diff -ruN a/tb/vse_bench_tests_pkg.sv b/tb/vse_bench_tests_pkg.sv
--- a/tb/vse_bench_tests_pkg.sv
+++ b/tb/vse_bench_tests_pkg.sv
@@ -33,8 +33,8 @@
   localparam int     KIND_ERROR    = 3;
 
   localparam int     NODES         = 5;
-  localparam int     CLUSTER_ID    = 'h5A02;
-  localparam int     LANE_ID       = 'h5A11;
+  localparam int     CLUSTER_ID    = 'h5A03;
+  localparam int     LANE_ID       = 'h5A12;
   localparam int     CLUSTER_REGS  = 5;
   localparam int     LANE_REGS     = 8;
   localparam int     REG_SETS_C    = 'h02;
@@ -69,6 +69,17 @@
   // must be answered before the pass can read its last plane.
   localparam int     FLAG_WRITE_DELAY = 120;
 
+  // Lines of 127 P + k in each bank of the lane whose DROP_OFF is toggled in
+  // mid-scan, one for each context, and the clearing writes it takes
+  localparam int     HOLD_LINES    = 7;
+  localparam int     HOLD_CLEARS   = 4;
+  localparam int     LINE_PLANES   = 8;
+  // Cycles from the last fill beat of a set to the clearing write over the
+  // sign-plane tests of its pass. The RTL commits the pass 14 cycles after
+  // that beat, and the first seven lines of each bank, held to plane 0 by
+  // DROP_OFF, finish about 60 cycles later, before the write is done.
+  localparam int     SIGN_WRITE_DELAY = 50;
+
   //---- Bench ----
 
   class bench;
@@ -2903,6 +2914,309 @@
       ring_check_flags("probe after ring resets");
     endtask
 
+
+    //---- Tests: DROP_OFF held after a clearing write ----
+
+    // Sixteen half queries over a warm set that puts every threshold at
+    // 127 P. In set 1 each bank of hold_lane holds seven lines of 127 P + k,
+    // one for each context, with k from 1 to NEAR_TOP, which a margin of 255
+    // drops by plane 5 and a margin of 0 keeps. The other lanes hold lines
+    // that drop after the sign plane. hold_lane starts with DROP_OFF over a
+    // margin of 255, and while it scans, its MARGIN is cleared to 0 and set
+    // back four times. Its banks test planes 5 to 0 in three of every four
+    // cycles, so a clearing write almost always meets such tests in flight,
+    // and none of them may drop against the margin of 255.
+    task test_drop_hold(int limit);
+      reference    search    = new_search("drop hold", MAX_QUERIES);
+      reference    earlier   = new_search("drop hold warm", MAX_QUERIES);
+      block_set    warm      = new();
+      block_set    near      = new();
+      block_set    sets [$];
+      int          hold_lane = data_rng.range(0, LANES - 1);
+      int          order [LANES];
+      int          plane;
+      int          waited;
+      longint      answered;
+      logic [15:0] dropped;
+
+      half_queries(search);
+      warm.number('hD0_0000);
+      near.number('hD0_1000);
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++) begin
+          warm.field[j][k] = 2;
+          half_lines(warm, j, k, 0, 1, HALF_OFFSET, HALF_OFFSET, 0);
+          if (j == hold_lane) begin
+            near.field[j][k] = HOLD_LINES;
+            for (int l = 0; l < HOLD_LINES; l++)
+              half_lines(near, j, k, l, l, HALF_OFFSET, HALF_OFFSET, data_rng.range(1, NEAR_TOP));
+          end else begin
+            half_lines(near, j, k, 0, BLOCK_LINES - 1, HALF_COLD, HALF_COLD, 0);
+          end
+        end
+
+      earlier.copy_queries(search);
+      earlier.add_set(warm);
+      for (int q = 0; q < MAX_QUERIES; q++) begin
+        if (earlier.threshold(q) != 127 * earlier.positive(q))
+          fail("drop hold: bench data leave a threshold other than 127 P");
+        for (int j = 0; j < LANES; j++)
+          for (int k = 0; k < BANKS; k++)
+            for (int l = 0; l < near.count(j, k); l++) begin
+              plane = earlier.drop_plane(near, j, k, l, q, earlier.threshold(q), 1'b1, 255);
+              if ((j == hold_lane) ? (plane < 0 || plane > 5 || earlier.drop_plane(near, j, k, l, q,
+                                      earlier.threshold(q), 1'b1, 0) >= 0)
+                                   : plane != 7)
+                fail($sformatf("drop hold: bench data let lane %0d bank %0d line %0d end at plane %0d", j, k, l,
+                               plane));
+            end
+      end
+      search.add_set(warm);
+      search.add_set(near);
+      if (search.sign_flags(earlier, near) != (4'b1111 & ~(1 << hold_lane)))
+        fail("drop hold: bench data set other flags than those of the cold lanes");
+
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {7'(gap_rng.next()), 1'(j == hold_lane),
+                                       (j == hold_lane) ? 8'd255 : 8'(data_rng.range(0, limit))});
+      ring_clear_flags();
+      $display("drop hold: DROP_OFF over a margin of 255 in lane %0d", hold_lane);
+
+      // hold_lane is filled last, so its scan starts after the last fill beat
+      // of set 1, and the results wait until its DROPPED is read.
+      clear_marks();
+      expect_refs.push_back(search);
+      push_queries(search, 1'b1);
+      sets = {warm};
+      push_sets(sets, 1'b0, 1'b0, 1'b0);
+      wait_mark(MARK_SET);
+      repeat (200) @(posedge vif.clk);
+      lane_order(order, 1'b1);
+      foreach (order[i])
+        if (order[i] == hold_lane) begin
+          order[i]         = order[LANES - 1];
+          order[LANES - 1] = hold_lane;
+        end
+      ready_block = 1'b1;
+      push_set(near, order, 1'b0, MARK_SET + 1, 1'b0);
+      push_end();
+      wait_mark(MARK_SET + 1);
+
+      for (int n = 0; n < HOLD_CLEARS; n++) begin
+        ring_write(hold_lane + 1, REG_MARGIN, {7'(gap_rng.next()), 1'b0, 8'd0});
+        if (n < HOLD_CLEARS - 1)
+          ring_write(hold_lane + 1, REG_MARGIN, {7'(gap_rng.next()), 1'b1, 8'd255});
+      end
+      answered = vif.cycle - mark_cycle[MARK_SET + 1];
+      $display("drop hold: %0d clearing writes answered %0d cycles after the last fill beat", HOLD_CLEARS, answered);
+      if (answered >= MAX_QUERIES * HOLD_LINES * LINE_PLANES)
+        fail($sformatf("drop hold: writes answered %0d cycles after the last fill beat, when lane %0d may have ended its scan",
+                       answered, hold_lane));
+
+      waited = 0;
+      while (search.first_valid < 0) begin
+        @(posedge vif.clk);
+        if (++waited > WAIT_LIMIT)
+          fail("drop hold: no result offered");
+      end
+      ring_read(hold_lane + 1, REG_DROPPED, dropped);
+      if (dropped !== 16'h0000)
+        fail($sformatf("drop hold: DROPPED of lane %0d reads %0d, but every line scores above T and DROP_OFF held every margin above 0",
+                       hold_lane, dropped));
+      ready_block = 1'b0;
+      wait_search(search);
+
+      for (int j = 0; j < LANES; j++) begin
+        ring_read_expect(j + 1, REG_PASSES, 16'(2 * MAX_QUERIES));
+        ring_read_expect(j + 1, REG_FINISHED,
+                         16'(MAX_QUERIES * (2 * BANKS + ((j == hold_lane) ? near.count(j, 0) + near.count(j, 1) : 0))));
+        ring_read_expect(j + 1, REG_DROPPED, 16'((j == hold_lane) ? 0 : MAX_QUERIES * (near.count(j, 0) + near.count(j, 1))));
+      end
+      note_flags(4'b1111 & ~(1 << hold_lane));
+      ring_check_flags("drop hold");
+      ring_write_margins(0);
+    endtask
+
+    // One half query over a warm set that puts its threshold at 127 P. In
+    // set 1 both banks of clear_lane hold lines that drop after the sign
+    // plane, those of set_lane long lines that drop after plane 0, and those
+    // of the other lanes long lines too. clear_lane starts with DROP_OFF, so
+    // it reads every plane of its first lines, and DROP_OFF is cleared once
+    // its pass runs. Its later lines drop, the ones whose sign-plane test
+    // came before the write finish, and its block sets no flag. Then
+    // set_lane gets DROP_OFF, and its DROPPED, read as soon as the write is
+    // answered, may rise only by tests already registered.
+    task test_drop_off_over_sign_planes(int limit);
+      reference    search     = new_search("drop off over sign planes", 1);
+      reference    earlier    = new_search("drop off over sign planes warm", 1);
+      block_set    warm       = new();
+      block_set    cold       = new();
+      block_set    sets [$];
+      int          clear_lane = data_rng.range(0, LANES - 1);
+      int          set_lane   = (clear_lane + data_rng.range(1, LANES - 1)) % LANES;
+      int          order [LANES];
+      int          kind;
+      int          plane;
+      longint      cleared;
+      longint      set;
+      logic [15:0] dropped_at_set;
+      logic [15:0] finished;
+      logic [15:0] dropped;
+
+      half_queries(search);
+      warm.number('hD8_0000);
+      cold.number('hD8_1000);
+      for (int j = 0; j < LANES; j++) begin
+        kind = (j == clear_lane) ? HALF_COLD : HALF_LONG;
+        for (int k = 0; k < BANKS; k++) begin
+          warm.field[j][k] = 2;
+          half_lines(warm, j, k, 0, 1, HALF_OFFSET, HALF_OFFSET, 0);
+          half_lines(cold, j, k, 0, BLOCK_LINES - 1, kind, kind, 0);
+        end
+      end
+
+      earlier.copy_queries(search);
+      earlier.add_set(warm);
+      if (earlier.threshold(0) != 127 * earlier.positive(0))
+        fail("drop off over sign planes: bench data leave a threshold other than 127 P");
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++)
+          for (int l = 0; l < BLOCK_LINES; l++)
+            for (int margin = 0; margin < 256; margin += 255) begin
+              plane = earlier.drop_plane(cold, j, k, l, 0, earlier.threshold(0), 1'b1, margin);
+              if (plane != ((j == clear_lane) ? 7 : 0))
+                fail($sformatf("drop off over sign planes: bench data let lane %0d bank %0d line %0d drop after plane %0d",
+                               j, k, l, plane));
+            end
+      search.add_set(warm);
+      search.add_set(cold);
+
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {7'(gap_rng.next()), 1'(j == clear_lane), 8'(data_rng.range(0, limit))});
+      ring_clear_flags();
+      $display("drop off over sign planes: DROP_OFF cleared in lane %0d and set in lane %0d", clear_lane, set_lane);
+
+      clear_marks();
+      expect_refs.push_back(search);
+      push_queries(search, 1'b1);
+      sets = {warm};
+      push_sets(sets, 1'b0, 1'b0, 1'b0);
+      wait_mark(MARK_SET);
+      repeat (200) @(posedge vif.clk);
+      lane_order(order, 1'b1);
+      push_set(cold, order, 1'b0, MARK_SET + 1, 1'b0);
+      push_end();
+      wait_mark(MARK_SET + 1);
+      repeat (SIGN_WRITE_DELAY) @(posedge vif.clk);
+
+      // Each bank reads one plane a cycle, and the long lines and the lines
+      // of clear_lane held by DROP_OFF read all eight, so every pass of
+      // set 1 runs until at least 4 + 256 cycles after its last fill beat.
+      ring_write(clear_lane + 1, REG_MARGIN, {7'(gap_rng.next()), 1'b0, 8'(data_rng.range(0, limit))});
+      cleared = vif.cycle - mark_cycle[MARK_SET + 1];
+      ring_write(set_lane + 1, REG_MARGIN, {7'(gap_rng.next()), 1'b1, 8'(data_rng.range(0, limit))});
+      set = vif.cycle - mark_cycle[MARK_SET + 1];
+      ring_read(set_lane + 1, REG_DROPPED, dropped_at_set);
+      $display("drop off over sign planes: writes answered %0d and %0d cycles after the last fill beat", cleared, set);
+      if (set >= 4 + BLOCK_LINES * LINE_PLANES)
+        fail($sformatf("drop off over sign planes: DROP_OFF set %0d cycles after the last fill beat, when the pass may have ended",
+                       set));
+      wait_search(search);
+
+      // FINISHED counts the four lines of the warm set as well.
+      ring_read(clear_lane + 1, REG_FINISHED, finished);
+      ring_read(clear_lane + 1, REG_DROPPED, dropped);
+      $display("drop off over sign planes: lane %0d finished %0d and dropped %0d lines", clear_lane, finished, dropped);
+      if (int'(finished) <= 2 * BANKS || dropped === 16'h0000)
+        fail($sformatf("drop off over sign planes: lane %0d finished %0d and dropped %0d lines, so DROP_OFF was not cleared in its scan",
+                       clear_lane, finished, dropped));
+      ring_read(set_lane + 1, REG_FINISHED, finished);
+      ring_read(set_lane + 1, REG_DROPPED, dropped);
+      $display("drop off over sign planes: DROPPED of lane %0d reads %0d after the write and %0d at the end, FINISHED %0d",
+               set_lane, dropped_at_set, dropped, finished);
+      if (int'(dropped) < int'(dropped_at_set) || int'(dropped) > int'(dropped_at_set) + 2)
+        fail($sformatf("drop off over sign planes: DROPPED of lane %0d rose from %0d after DROP_OFF was set to %0d, by more than 2",
+                       set_lane, dropped_at_set, dropped));
+      if (int'(finished) <= 2 * BANKS || dropped_at_set === 16'h0000)
+        fail($sformatf("drop off over sign planes: lane %0d finished %0d and dropped %0d lines, so DROP_OFF was not set in its scan",
+                       set_lane, finished, dropped));
+      sets = {warm, cold};
+      check_search_counters(sets, 1);
+      ring_check_flags("drop off over sign planes");
+      ring_write_margins(0);
+    endtask
+
+    // A core reset alone while every lane holds DROP_OFF in mid-scan, and a
+    // search whose first query beat is offered in the first cycle after the
+    // release. The reset clears DROP_OFF and what the drop test holds of
+    // it, so the new search drops from its first test: every line of its
+    // cold set drops after the sign plane, and every flag is set.
+    task core_reset_drop_off();
+      reference aborted = new_search("aborted with drop off", MAX_QUERIES);
+      reference search  = new_search("drop off cleared by a core reset", 2);
+      reference earlier = new_search("drop off cleared by a core reset warm", 2);
+      block_set warm    = new();
+      block_set cold    = new();
+      block_set sets [$];
+
+      make_queries(aborted, 2);
+      for (int q = 0; q < 2; q++)
+        for (int d = 0; d < DIMS; d++)
+          search.query[q][d] = byte'(data_rng.range(1, 127));
+      warm.number('hDC_0000);
+      cold.number('hDC_1000);
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++) begin
+          warm.field[j][k] = 2;
+          for (int l = 0; l < 2; l++)
+            for (int d = 0; d < DIMS; d++)
+              warm.elem[j][k][l][d] = byte'(data_rng.range(100, 127));
+          for (int l = 0; l < BLOCK_LINES; l++)
+            for (int d = 0; d < DIMS; d++)
+              cold.elem[j][k][l][d] = byte'(data_rng.range(-128, -1));
+        end
+      earlier.copy_queries(search);
+      earlier.add_set(warm);
+      search.add_set(warm);
+      search.add_set(cold);
+      if (search.sign_flags(earlier, cold) != 4'b1111)
+        fail("drop off cleared by a core reset: bench data keep a line past its sign plane");
+
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {7'(gap_rng.next()), 1'b1, 8'(data_rng.range(0, 255))});
+      sets = {random_set('hDC_2000, 64, 127), random_set('hDC_3000, 64, 127)};
+      clear_marks();
+      start_search(aborted, sets);
+      push_queries(aborted, 1'b1);
+      push_sets(sets, 1'b0, 1'b0, 1'b0);
+      push_end();
+      wait_mark(MARK_SET);
+      repeat (300) @(posedge vif.clk);
+      @(posedge vif.clk);
+      #(period_ns * 0.4);
+      core_reset_assert();
+      repeat (3) @(posedge vif.clk);
+
+      sets = {warm, cold};
+      clear_marks();
+      expect_refs.push_back(search);
+      push_queries(search, 1'b1);
+      push_sets(sets, 1'b0, 1'b0, 1'b0);
+      push_end();
+      #(period_ns * 0.5);
+      core_reset_release();
+      wait_search(search);
+
+      wait_core_settled();
+      for (int j = 0; j < LANES; j++) begin
+        ring_read_expect(j + 1, REG_FINISHED, 16'(2 * 2 * BANKS));
+        ring_read_expect(j + 1, REG_DROPPED, 16'(2 * BANKS * BLOCK_LINES));
+      end
+      note_flags(4'b1111);
+      ring_check_flags("drop off cleared by a core reset");
+      ring_check_margins();
+    endtask
+
     //---- Progress ----
 
     // With +verbose, read the progress registers every 2000 cycles.
@@ -2928,7 +3242,61 @@
 
     //---- Run ----
 
+    // A run may name a second test with +next, which follows the first in
+    // the same simulation, so that two short tests share one of the twelve
+    // runs.
+    task run_test(string name);
+      case (name)
+        "workload":   test_workload();
+        "drop": begin
+          fork
+            clear_flags_in_scan();
+          join_none
+          test_drop();
+          check_drop_flags();
+          test_margin_exact();
+          empty_bank_search();
+          test_drop_off();
+        end
+        "random": begin
+          test_random();
+          if (margin_limit >= 0) begin
+            test_margin_random(margin_limit);
+            test_margin_one_off(margin_limit);
+            test_drop_off_in_scan(margin_limit);
+            test_flag_across_drop_off(margin_limit);
+            test_drop_hold(margin_limit);
+            test_drop_off_over_sign_planes(margin_limit);
+          end
+        end
+        "burst":      test_burst();
+        "short":      test_short();
+        "scales": begin
+          test_scales();
+          test_reuse();
+        end
+        "onequery":   test_onequery();
+        "fillorder":  test_fillorder();
+        "core_reset": begin
+          core_reset_drop_off();
+          core_reset_identifiers();
+          test_core_reset();
+          core_reset_registers();
+        end
+        "ring_reset": begin
+          test_ring_reset();
+          ring_reset_identifiers();
+          ring_reset_registers();
+        end
+        "ring":       test_ring();
+        default:      fail($sformatf("unknown test '%s'", name));
+      endcase
+    endtask
+
+
     task run();
+      string next_name;
+
       test_name       = "";
       seed            = 1;
       period_ns       = 1.0;
@@ -3018,48 +3386,9 @@
           report_progress();
         join_none
 
-      case (test_name)
-        "workload":   test_workload();
-        "drop": begin
-          fork
-            clear_flags_in_scan();
-          join_none
-          test_drop();
-          check_drop_flags();
-          test_margin_exact();
-          empty_bank_search();
-          test_drop_off();
-        end
-        "random": begin
-          test_random();
-          if (margin_limit >= 0) begin
-            test_margin_random(margin_limit);
-            test_margin_one_off(margin_limit);
-            test_drop_off_in_scan(margin_limit);
-            test_flag_across_drop_off(margin_limit);
-          end
-        end
-        "burst":      test_burst();
-        "short":      test_short();
-        "scales": begin
-          test_scales();
-          test_reuse();
-        end
-        "onequery":   test_onequery();
-        "fillorder":  test_fillorder();
-        "core_reset": begin
-          core_reset_identifiers();
-          test_core_reset();
-          core_reset_registers();
-        end
-        "ring_reset": begin
-          test_ring_reset();
-          ring_reset_identifiers();
-          ring_reset_registers();
-        end
-        "ring":       test_ring();
-        default:      fail($sformatf("unknown test '%s'", test_name));
-      endcase
+      run_test(test_name);
+      if ($value$plusargs("next=%s", next_name))
+        run_test(next_name);
 
       repeat (200) @(posedge vif.clk);
       if (expect_refs.size() != 0)
