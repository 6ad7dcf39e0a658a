--- a/tb/vse_bench_pkg.sv
+++ b/tb/vse_bench_pkg.sv
@@ -420,6 +420,37 @@ package vse_bench_pkg;
           sign_plane += int'(query[q][d]);
       return -128 * sign_plane + 127 * positive(q);
     endfunction
+
+    // Lanes whose all-dropped flag a set surely sets: in some pass a bank
+    // admits lines and each of them drops after its sign plane, judged against
+    // the thresholds before the set (earlier) and after it (this). Returns -1
+    // when a bank could go either way.
+    function int sign_flags(reference earlier, block_set s);
+      int lanes = 0;
+      int bound;
+      bit all_drop;
+      bit one_stays;
+      for (int q = 0; q < queries; q++)
+        for (int j = 0; j < LANES; j++)
+          for (int k = 0; k < BANKS; k++) begin
+            if (s.count(j, k) == 0)
+              continue;
+            all_drop  = 1'b1;
+            one_stays = 1'b0;
+            for (int l = 0; l < s.count(j, k); l++) begin
+              bound = bound_after_sign(s, j, k, l, q);
+              if (earlier.size[q] != LIST_SIZE || bound >= earlier.threshold(q))
+                all_drop = 1'b0;
+              if (size[q] != LIST_SIZE || bound >= threshold(q))
+                one_stays = 1'b1;
+            end
+            if (all_drop)
+              lanes |= 1 << j;
+            else if (!one_stays)
+              return -1;
+          end
+      return lanes;
+    endfunction
   endclass
 
   //---- Clocks ----
--- a/tb/vse_bench_tests_pkg.sv
+++ b/tb/vse_bench_tests_pkg.sv
@@ -46,6 +46,7 @@ package vse_bench_tests_pkg;
   localparam int     REG_SCRATCH   = 'h04;
   localparam int     REG_SCRATCH2  = 'h05;
   localparam int     REG_MARGIN    = 'h06;
+  localparam int     REG_FLAG      = 'h07;
 
   // Margin of the lane of the near lines in the exact margin search, bit 7
   // set so that a signed margin shows, and the queries of that search
@@ -519,6 +520,12 @@ package vse_bench_tests_pkg;
 
     logic [15:0] scratch     [NODES][3];
     int          ring_count  [NODES];
+
+    // Expected all-dropped flag of each lane. A test that reads the flags
+    // first makes them known, by a reset, a clearing write or a search whose
+    // flags the bench predicts.
+    bit          flag_state  [LANES];
+
     realtime     core_fall;
     realtime     core_rise;
 
@@ -596,10 +603,13 @@ package vse_bench_tests_pkg;
       return (hop != 0 && address == REG_MARGIN) ? {8'h00, value[7:0]} : value;
     endfunction
 
-    // Value of a register that does not follow the scan: IDs, scratch, reserved.
+    // Value of a register that does not follow the scan: IDs, scratch,
+    // flags, reserved.
     function logic [15:0] fixed_value(int hop, int address);
       if (address == 0)
         return (hop == 0) ? 16'(CLUSTER_ID) : 16'(LANE_ID);
+      if (hop != 0 && address == REG_FLAG)
+        return {15'd0, flag_state[hop - 1]};
       if (writable(hop, address))
         return scratch[hop][scratch_slot(hop, address)];
       return 16'h0000;
@@ -671,6 +681,30 @@ package vse_bench_tests_pkg;
         ring_write(hop, REG_MARGIN, {8'(gap_rng.next()), 8'(margin)});
     endtask
 
+    function void note_flags(int lanes);
+      for (int j = 0; j < LANES; j++)
+        if (lanes[j])
+          flag_state[j] = 1'b1;
+    endfunction
+
+    task ring_check_flags(string what);
+      logic [15:0] value;
+      for (int hop = 1; hop < NODES; hop++) begin
+        ring_read(hop, REG_FLAG, value);
+        if (value !== fixed_value(hop, REG_FLAG))
+          fail($sformatf("%s: FLAG of lane %0d reads %04h, expected %04h", what, hop - 1, value,
+                         fixed_value(hop, REG_FLAG)));
+      end
+    endtask
+
+    // Any write clears a flag, whatever its data.
+    task ring_clear_flags();
+      for (int hop = 1; hop < NODES; hop++) begin
+        ring_write(hop, REG_FLAG, 16'(gap_rng.next()));
+        flag_state[hop - 1] = 1'b0;
+      end
+    endtask
+
     //---- Stimulus ----
 
     function reference new_search(string label, int queries);
@@ -963,6 +997,8 @@ package vse_bench_tests_pkg;
       batch_closed = 1'b0;
       eos_taken    = 1'b0;
       clear_scratch();
+      for (int j = 0; j < LANES; j++)
+        flag_state[j] = 1'b0;
     endtask
 
     task core_reset_release();
@@ -1804,6 +1840,10 @@ package vse_bench_tests_pkg;
 
       // the counters keep their values after the search
       ring_check_counters(lines);
+
+      // Bank 0 of lanes 1 and 2 is empty in passes of slot 0, and no line
+      // drops without a threshold.
+      ring_check_flags("ring counters");
     endtask
 
     // Counters of the three-query search of test_ring: every line enters its
@@ -1818,7 +1858,41 @@ package vse_bench_tests_pkg;
       end
     endtask
 
-    //---- Tests: margin ----
+    //---- Tests: margin and flag ----
+
+    // Clearing writes to the lanes in turn while the last two cold sets of
+    // test_drop are scanned, each landing close to some pass end. The last
+    // write starts 300 cycles after the last fill beat of the last set and
+    // takes under 100, while that set needs at least 512 cycles, one plane
+    // read of each of its 32 lines a bank for each of 16 queries. Passes
+    // that set every flag thus follow every write.
+    longint clear_end;
+    int     clear_writes;
+
+    task clear_flags_in_scan();
+      int hop = 1;
+      while (mark_cycle[MARK_SET + 2] < 0)
+        @(posedge vif.clk);
+      while (mark_cycle[MARK_SET + 3] < 0 || vif.cycle < mark_cycle[MARK_SET + 3] + 300) begin
+        ring_write(hop, REG_FLAG, 16'(data_rng.next()));
+        clear_writes++;
+        hop = (hop == NODES - 1) ? 1 : hop + 1;
+      end
+      clear_end = vif.cycle;
+    endtask
+
+    // The cold sets of test_drop drop every line after its sign plane, as
+    // its own check of the bench data ensures, so each of their passes sets
+    // the flag of every lane.
+    task check_drop_flags();
+      if (clear_end < 0 || clear_end >= mark_cycle[MARK_SET + 3] + BLOCK_LINES * MAX_QUERIES)
+        fail("drop: clearing writes went on into the last passes");
+      $display("flag: %0d clearing writes while the cold sets were scanned", clear_writes);
+      note_flags(4'b1111);
+      ring_check_flags("drop, after writes near pass ends");
+      ring_clear_flags();
+      ring_check_flags("drop, after a clearing write");
+    endtask
 
     // Small lines and queries put many scores within the margin of the 16th
     // entry. MARGIN starts at a random value and is raised to limit in
@@ -1922,6 +1996,7 @@ package vse_bench_tests_pkg;
     // between the two sets while the passes of set 0 may still run.
     task test_margin_exact();
       reference search  = new_search("margin", MARGIN_QUERIES);
+      reference earlier = new_search("margin warm", MARGIN_QUERIES);
       block_set warm    = new();
       block_set test    = new();
       int       margin [LANES] = '{1, 0, 255, MARGIN_EXACT};
@@ -1963,12 +2038,21 @@ package vse_bench_tests_pkg;
       test.field[3][1] = 8;
 
       search.add_set(warm);
+      earlier.copy_queries(search);
+      earlier.add_set(warm);
       for (int q = 0; q < MARGIN_QUERIES; q++)
         if (search.threshold(q) != 127 * search.positive(q))
           fail("margin: bench data leave a threshold other than 127 P");
       if (!search.add_set_margin(test, margin))
         fail("margin: bench data let a line end by the order of the scan");
 
+      // Lane 0 drops a whole block after the sign plane. Lane 1 drops all but
+      // one line there, which drops at plane 6 or passes, and its other block
+      // is empty. Lane 2 drops a block of 5 lines there, and lane 3 drops its
+      // block there against half of the queries only.
+      if (search.sign_flags(earlier, test) != 4'b1101)
+        fail("margin: bench data set other flags than those of lanes 0, 2 and 3");
+
       clear_marks();
       expect_refs.push_back(search);
       push_queries(search, 1'b1);
@@ -1992,6 +2076,67 @@ package vse_bench_tests_pkg;
       if (window > search.most_reads() + SCAN_SLACK)
         fail($sformatf("margin: %0d cycles for %0d plane reads in one bank, so lines read past plane 5",
                        window, search.most_reads()));
+      note_flags(4'b1101);
+      ring_check_flags("margin");
+    endtask
+
+    // Two queries over two sets, so that set 1 meets query 0 in a pass of
+    // slot 0. Set 0 holds 16 lines that fill both lists. Bank 0 of set 1 is
+    // empty in every lane, and bank 1 holds 31 lines that drop after the sign
+    // plane and one that drops after plane 6, whatever the margin. No bank
+    // meets the rule, so every flag stays clear.
+    task empty_bank_search();
+      reference search  = new_search("empty bank 0", 2);
+      reference earlier = new_search("empty bank 0 warm", 2);
+      block_set warm    = new();
+      block_set test    = new();
+      block_set sets [$];
+      int       order [LANES];
+      int       kept;
+
+      for (int q = 0; q < search.queries; q++)
+        for (int d = 0; d < DIMS; d++)
+          search.query[q][d] = byte'(data_rng.range(1, 127));
+      warm.number('hBA_0000);
+      test.number('hBA_0800);
+      for (int j = 0; j < LANES; j++) begin
+        warm.field[j] = '{2, 2};
+        test.field[j] = '{0, BLOCK_LINES};
+        kept = data_rng.range(0, BLOCK_LINES - 1);
+        for (int d = 0; d < DIMS; d++) begin
+          for (int n = 0; n < 4; n++)
+            warm.elem[j][n / 2][n % 2][d] = byte'(data_rng.range(100, 127));
+          for (int l = 0; l < BLOCK_LINES; l++)
+            test.elem[j][1][l][d] = byte'((l == kept) ? data_rng.range(0, 63) : data_rng.range(-128, -1));
+        end
+      end
+
+      search.add_set(warm);
+      earlier.copy_queries(search);
+      earlier.add_set(warm);
+      for (int q = 0; q < search.queries; q++)
+        for (int j = 0; j < LANES; j++)
+          for (int l = 0; l < BLOCK_LINES; l++)
+            for (int margin = 0; margin < 256; margin += 255)
+              if (search.drop_plane(test, j, 1, l, q, search.threshold(q), 1'b1, margin) < 6)
+                fail($sformatf("empty bank 0: bench data let lane %0d line %0d pass plane 6", j, l));
+      search.add_set(test);
+      if (search.sign_flags(earlier, test) != 0)
+        fail("empty bank 0: bench data set a flag");
+
+      ring_clear_flags();
+      clear_marks();
+      expect_refs.push_back(search);
+      push_queries(search, 1'b1);
+      sets = {warm};
+      push_sets(sets, 1'b0, 1'b0, 1'b0);
+      wait_mark(MARK_SET);
+      repeat (200) @(posedge vif.clk);
+      lane_order(order, 1'b1);
+      push_set(test, order, 1'b0, MARK_SET + 1, 1'b0);
+      push_end();
+      wait_search(search);
+      ring_check_flags("empty bank 0 in a pass of slot 0");
     endtask
 
     int probe_count;
@@ -2105,15 +2250,23 @@ package vse_bench_tests_pkg;
       wait_mark(MARK_SET + 1);
     endtask
 
-    // MARGIN back to 0 at a core reset in mid-scan, a write outstanding at
-    // the reset, and a write in the first ring cycle after the release.
+    // MARGIN and FLAG back to 0 at a core reset in mid-scan, a MARGIN write
+    // outstanding at the reset, and one in the first ring cycle after the
+    // release. The reset cuts a pass that drops every line after the sign
+    // plane, and the next pass in its slot must not set a flag from what the
+    // slot recorded of it.
     task core_reset_registers();
+      reference    probe;
       logic [15:0] value;
       int          replied;
 
       for (int hop = 1; hop < NODES; hop++)
         ring_write(hop, REG_MARGIN, 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255)));
       ring_check_margins();
+      ring_clear_flags();
+      probe_search("probe before core reset", 4'b0110, 1'b0, probe);
+      note_flags(4'b0110);
+      ring_check_flags("probe before core reset");
 
       cut_search("cut by a core reset");
       value = 16'(data_rng.range(1, 16'hFFFF));
@@ -2137,18 +2290,45 @@ package vse_bench_tests_pkg;
         scratch[1][2] = written_value(1, REG_MARGIN, value);
       wait_core_settled();
       ring_check_margins();
+      ring_check_flags("after a core reset");
+      pass_after_cut();
+      ring_check_flags("after a pass in the slot of the cut pass");
+    endtask
+
+    // Two queries over one set without a threshold, with one line in bank 0
+    // of every lane and bank 1 empty. Its second pass takes the slot of the
+    // pass that the core reset cut.
+    task pass_after_cut();
+      reference search = new_search("after the cut pass", 2);
+      block_set s      = new();
+      block_set sets [$];
+
+      make_queries(search, 0);
+      s.number('hB9_0000);
+      for (int j = 0; j < LANES; j++) begin
+        s.field[j] = '{1, 0};
+        for (int d = 0; d < DIMS; d++)
+          s.elem[j][0][0][d] = byte'(data_rng.range(-128, 127));
+        s.cut(j, 8);
+      end
+      sets = {s};
+      run_search(search, sets, 1'b1, 1'b0, 1'b0);
     endtask
 
-    // MARGIN through a ring reset alone, while a search holds its results:
-    // unchanged, apart from a write outstanding at the reset, which is done at
-    // most once.
+    // MARGIN and FLAG through a ring reset alone, while a search holds its
+    // results: unchanged, apart from a MARGIN write outstanding at the reset,
+    // which is done at most once.
     task ring_reset_registers();
       reference probe;
 
       for (int hop = 1; hop < NODES; hop++)
         ring_write(hop, REG_MARGIN, 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255)));
+      ring_clear_flags();
       probe_search("probe before ring reset", 4'b1001, 1'b1, probe);
+      note_flags(4'b1001);
+      ring_check_flags("probe before ring reset");
       ring_reset_during_write(2, REG_MARGIN, 3, 1'b1);
+      ring_check_flags("after a ring reset");
       ring_check_margins();
       ready_block = 1'b0;
       wait_search(probe);
@@ -2248,6 +2428,10 @@ package vse_bench_tests_pkg;
       for (int hop = 0; hop < NODES; hop++)
         ring_count[hop] = 0;
       probe_count       = 0;
+      clear_end         = -1;
+      clear_writes      = 0;
+      for (int j = 0; j < LANES; j++)
+        flag_state[j] = 1'b0;
       clear_scratch();
       clear_marks();
 
@@ -2268,8 +2452,13 @@ package vse_bench_tests_pkg;
       case (test_name)
         "workload":   test_workload();
         "drop": begin
+          fork
+            clear_flags_in_scan();
+          join_none
           test_drop();
+          check_drop_flags();
           test_margin_exact();
+          empty_bank_search();
         end
         "random": begin
           test_random();
--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -26,6 +26,7 @@ PLANE_MASK   = (1 << DIMS) - 1
 
 # Lane registers of the eco revision
 REG_MARGIN   = 0x06
+REG_FLAG     = 0x07
 MARGIN_MASK  = 0xFF
 MARGIN_PLANE = 5
 
@@ -291,8 +292,10 @@ class Cluster:
         self.core_reset()
 
     def core_reset(self):
-        """Core reset: the search is lost and every lane register is cleared."""
+        """Core reset: the search is lost and every lane register is cleared.
+        A ring reset alone changes nothing that the model holds."""
         self.margins = [0] * LANES
+        self.flags   = [False] * LANES
         self.restart()
 
     def restart(self):
@@ -310,11 +313,15 @@ class Cluster:
         """Ring write to a lane. Returns the data of the reply, the value written."""
         if address == REG_MARGIN:
             self.margins[lane] = data & MARGIN_MASK
+        if address == REG_FLAG:
+            self.flags[lane] = False
         return data
 
     def read_lane_register(self, lane, address):
         if address == REG_MARGIN:
             return self.margins[lane]
+        if address == REG_FLAG:
+            return int(self.flags[lane])
         raise ValueError("register %02x is not modelled" % address)
 
     #---- Query port ----
@@ -387,7 +394,8 @@ class Cluster:
         With drop set, lines are scanned against the current threshold and
         the margin of their lane; rng shuffles the lines of each pass to
         stand for any lane timing. With a margin the lists depend on that
-        order.
+        order. At the end of each pass, a lane whose bank admitted lines and
+        dropped each of them after the sign plane sets its flag.
         """
         if not (self.batch_done and self.end_of_scan):
             raise StreamError("search is not complete")
@@ -399,21 +407,28 @@ class Cluster:
                 positive     = positive_sum(query)
                 lines = []
                 for lane, lane_blocks in enumerate(block_set):
-                    for block in lane_blocks:
+                    for bank, block in enumerate(lane_blocks):
                         for l in range(block["count"]):
-                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK, lane))
+                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK, lane, bank))
                 if rng is not None:
                     rng.shuffle(lines)
-                for planes, vector_id, lane in lines:
+                admitted = set()
+                kept     = set()
+                for planes, vector_id, lane, bank in lines:
                     threshold = lists[q].threshold() if drop else None
                     score, planes_read = scan_line(planes, query_planes, positive, threshold, self.margins[lane])
                     self.stats["planes"] += planes_read
+                    admitted.add((lane, bank))
+                    if score is not None or planes_read > 1:
+                        kept.add((lane, bank))
                     if score is None:
                         self.stats["dropped"] += 1
                         continue
                     self.stats["finished"] += 1
                     if lists[q].insert(score, vector_id):
                         self.stats["inserts"] += 1
+                for lane, bank in admitted - kept:
+                    self.flags[lane] = True
         return lists
 
     def results(self, drop=True, rng=None):
--- a/model/test_vse_model.py
+++ b/model/test_vse_model.py
@@ -428,6 +428,107 @@ class Margin(unittest.TestCase):
                 self.assertGreater(dropped, 0)
 
 
+#---- All-dropped flag ----
+
+def flag_set(rng, lines, count=None):
+    """Set 1 of a flag search: lines maps (lane, bank) to a list of lines,
+    and count to a line count below the lines given."""
+    count = count or {}
+    return {lane: [vm.Block(0x1000 + 64 * lane + 32 * k, lines.get((lane, k), []), count.get((lane, k)))
+                   for k in range(vm.BANKS)]
+            for lane in range(vm.LANES)}
+
+
+def flag_search(rng, queries, lines, count=None, margin=0):
+    """Set 0 fills every list with 16 lines; set 1 is scanned against them."""
+    warm = {lane: [vm.Block(64 * lane + 32 * k, [vm.random_vector(rng, 100, 127) for _ in range(2)])
+                   for k in range(vm.BANKS)]
+            for lane in range(vm.LANES)}
+    _, cluster = vm.run_search(queries, [warm, flag_set(rng, lines, count)], rng=rng,
+                               margins=[margin] * vm.LANES)
+    return cluster
+
+
+class Flag(unittest.TestCase):
+
+    def setUp(self):
+        self.rng = random.Random(51)
+        self.query = [self.rng.randint(1, 127) for _ in range(vm.DIMS)]
+
+    def cold(self, n):
+        return [vm.random_vector(self.rng, -128, -1) for _ in range(n)]
+
+    def six(self):
+        """Survives the sign plane and drops at plane 6."""
+        return vm.random_vector(self.rng, 0, 63)
+
+    def top(self):
+        return [127] * vm.DIMS
+
+    def test_all_dropped_block_sets(self):
+        cluster = flag_search(self.rng, [self.query], {(0, 0): self.cold(32), (0, 1): [self.six()] * 32,
+                                                       (1, 1): self.cold(3)})
+        self.assertEqual(cluster.flags, [True, True, False, False])
+
+    def test_one_survivor_keeps_clear(self):
+        lines = {(1, 0): self.cold(31) + [self.six()], (1, 1): self.cold(20) + [self.top()] + self.cold(11),
+                 (2, 0): [self.six()] + self.cold(31)}
+        cluster = flag_search(self.rng, [self.query], lines)
+        self.assertEqual(cluster.flags, [False] * vm.LANES)
+
+    def test_short_and_empty_blocks(self):
+        lines = {(2, 0): self.cold(5) + [self.top()] * 27}
+        cluster = flag_search(self.rng, [self.query], lines, count={(2, 0): 5, (3, 0): 0, (3, 1): 0})
+        self.assertEqual(cluster.flags, [False, False, True, False])
+
+    def test_each_pass_alone(self):
+        """Lane 0 drops its block after the sign plane against the first query
+        only, and lane 1 keeps a different line against each query."""
+        half = [self.rng.randint(1, 127) for _ in range(vm.DIMS // 2)]
+        queries = [half + [0] * (vm.DIMS // 2), [0] * (vm.DIMS // 2) + half]
+        negative = [-100] * (vm.DIMS // 2)
+        positive = [120] * (vm.DIMS // 2)
+        lines = {(0, 0): [negative + positive] * 32,
+                 (1, 0): [negative + negative] * 20 + [positive + negative, negative + positive]}
+        cluster = flag_search(self.rng, queries, lines)
+        self.assertEqual(cluster.flags, [True, False, False, False])
+
+    def test_empty_bank_0_sets_nothing(self):
+        """Bank 0 empty beside a bank 1 that keeps one line past the sign
+        plane, with a threshold and without one."""
+        lines = {(lane, 1): self.cold(31) + [self.six()] for lane in range(vm.LANES)}
+        cluster = flag_search(self.rng, [self.query, self.query[::-1]], lines)
+        self.assertGreater(cluster.stats["dropped"], 0)
+        self.assertEqual(cluster.flags, [False] * vm.LANES)
+        _, cluster = vm.run_search([self.query], [flag_set(self.rng, {(1, 1): self.cold(3)})])
+        self.assertEqual(cluster.flags, [False] * vm.LANES)
+
+    def test_no_threshold_sets_nothing(self):
+        _, cluster = vm.run_search([self.query], [flag_set(self.rng, {(0, 0): self.cold(15)})])
+        self.assertEqual(cluster.stats["dropped"], 0)
+        self.assertEqual(cluster.flags, [False] * vm.LANES)
+
+    def test_margin_leaves_sign_plane(self):
+        """A sign-plane bound within T + M of T is kept at plane 7."""
+        query = margin_query(self.rng)
+        threshold = 127 * vm.positive_sum(query)
+        for _ in range(10):
+            self.assertNotEqual(scan(bounded_line(self.rng, 96, 126), query, threshold, 255)[1], 1)
+
+    def test_clear_and_resets(self):
+        cluster = flag_search(self.rng, [self.query], {(0, 0): self.cold(4), (3, 1): self.cold(4)})
+        self.assertEqual([cluster.read_lane_register(lane, vm.REG_FLAG) for lane in range(4)], [1, 0, 0, 1])
+        self.assertEqual(cluster.write_lane_register(0, vm.REG_FLAG, 0x0000), 0x0000)
+        self.assertEqual(cluster.read_lane_register(0, vm.REG_FLAG), 0)
+        cluster.restart()
+        self.assertEqual(cluster.read_lane_register(3, vm.REG_FLAG), 1)
+        cluster.core_reset()
+        self.assertEqual(cluster.read_lane_register(3, vm.REG_FLAG), 0)
+        cluster.flags[2] = True
+        self.assertEqual(cluster.write_lane_register(2, vm.REG_FLAG, 0xBEEF), 0xBEEF)
+        self.assertFalse(cluster.flags[2])
+
+
 #---- Result format ----
 
 class ResultFormat(unittest.TestCase):
