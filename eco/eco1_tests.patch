--- a/tb/vse_bench_pkg.sv
+++ b/tb/vse_bench_pkg.sv
@@ -168,6 +168,17 @@ package vse_bench_pkg;
     int unsigned id    [MAX_QUERIES][LIST_SIZE];
     int          size  [MAX_QUERIES];
 
+    // An approximate search keeps every line it scans and is judged by the
+    // properties of its lists against the largest margin held.
+    bit          approximate;
+    int          margin_max;
+    logic [63:0] received   [MAX_QUERIES][LIST_SIZE];
+    int          line_score [MAX_QUERIES][$];
+    int unsigned line_id    [MAX_QUERIES][$];
+
+    // Plane reads of each bank under add_set_margin
+    int          reads      [LANES][BANKS];
+
     function new();
       clear(0);
     endfunction
@@ -178,8 +189,15 @@ package vse_bench_pkg;
       first_valid_time = 0.0;
       last_beat        = -1;
       done             = 1'b0;
+      approximate      = 1'b0;
+      margin_max       = 0;
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++)
+          reads[j][k] = 0;
       for (int q = 0; q < MAX_QUERIES; q++) begin
         size[q] = 0;
+        line_score[q].delete();
+        line_id[q].delete();
         for (int r = 0; r < LIST_SIZE; r++) begin
           score[q][r] = 0;
           id[q][r]    = 0;
@@ -233,8 +251,139 @@ package vse_bench_pkg;
       for (int j = 0; j < LANES; j++)
         for (int k = 0; k < BANKS; k++)
           for (int l = 0; l < s.count(j, k); l++)
-            for (int q = 0; q < queries; q++)
+            for (int q = 0; q < queries; q++) begin
               insert(q, dot(s, j, k, l, q), s.vector_id(j, k, l));
+              if (approximate) begin
+                line_score[q].push_back(dot(s, j, k, l, q));
+                line_id[q].push_back(s.vector_id(j, k, l));
+              end
+            end
+    endfunction
+
+    // Plane after which a line drops against a threshold that holds still,
+    // or -1 when it passes plane 0. From plane 5 down the test is against
+    // T + M.
+    function int drop_plane(block_set s, int lane, int bank, int line, int q, int thr, bit held, int margin);
+      int positive_sum = positive(q);
+      int accumulator  = 0;
+      int product;
+      int bound;
+      for (int m = 7; m >= 0; m--) begin
+        product = 0;
+        for (int d = 0; d < DIMS; d++)
+          if (s.elem[lane][bank][line][d][m])
+            product += int'(query[q][d]);
+        accumulator = (m == 7) ? -product : 2 * accumulator + product;
+        bound       = accumulator * (1 << m) + positive_sum * ((1 << m) - 1);
+        if (held && bound < thr + ((m <= 5) ? margin : 0))
+          return m;
+      end
+      return -1;
+    endfunction
+
+    // Sum that the margin is taken from at the test after plane m,
+    // a(m+1) 2^(m+1) + P (2^m - 1), in the 24 bits that the lane holds
+    function logic [23:0] margin_operand(block_set s, int lane, int bank, int line, int q, int m);
+      int accumulator = 0;
+      int product;
+      for (int plane = 7; plane > m; plane--) begin
+        product = 0;
+        for (int d = 0; d < DIMS; d++)
+          if (s.elem[lane][bank][line][d][plane])
+            product += int'(query[q][d]);
+        accumulator = (plane == 7) ? -product : 2 * accumulator + product;
+      end
+      return 24'(accumulator * (1 << (m + 1)) + positive(q) * ((1 << m) - 1));
+    endfunction
+
+    // One set scanned with the margin of each lane against the thresholds
+    // that the earlier sets left, the lines that pass plane 0 entering the
+    // lists. Returns 0 when some line would end otherwise against the
+    // thresholds that the set leaves, because its outcome would then depend
+    // on the order of the scan.
+    function bit add_set_margin(block_set s, int margin [LANES]);
+      int start [MAX_QUERIES];
+      bit held  [MAX_QUERIES];
+      int plane;
+      for (int q = 0; q < queries; q++) begin
+        start[q] = threshold(q);
+        held[q]  = (size[q] == LIST_SIZE);
+      end
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++)
+          for (int l = 0; l < s.count(j, k); l++)
+            for (int q = 0; q < queries; q++) begin
+              plane = drop_plane(s, j, k, l, q, start[q], held[q], margin[j]);
+              reads[j][k] += (plane < 0) ? 8 : 8 - plane;
+              if (plane < 0)
+                insert(q, dot(s, j, k, l, q), s.vector_id(j, k, l));
+            end
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++)
+          for (int l = 0; l < s.count(j, k); l++)
+            for (int q = 0; q < queries; q++)
+              if (drop_plane(s, j, k, l, q, threshold(q), size[q] == LIST_SIZE, margin[j])
+                  != drop_plane(s, j, k, l, q, start[q], held[q], margin[j]))
+                return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function int most_reads();
+      int most = 0;
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++)
+          if (reads[j][k] > most)
+            most = reads[j][k];
+      return most;
+    endfunction
+
+    // Properties of the list of query q that hold in any scan order: valid
+    // entries first and in rank order, each a scanned line with its exact
+    // score, no line missing while fewer than 16 were scanned, and every
+    // line of the exact top 16 that is missing either scoring below the
+    // final 16th score plus the largest margin, or scoring that 16th score
+    // and ranking below it. Returns "" when they hold.
+    function string approximate_error(int q);
+      int          expected_size = (line_score[q].size() < LIST_SIZE) ? line_score[q].size() : LIST_SIZE;
+      int          value;
+      int unsigned vector_id;
+      bit          found;
+      int          floor;
+      int unsigned floor_id;
+      for (int r = 0; r < LIST_SIZE; r++) begin
+        if (received[q][r][52] !== (r < expected_size))
+          return $sformatf("query %0d rank %0d has valid %0d with %0d lines scanned", q, r, received[q][r][52],
+                           line_score[q].size());
+        if (r >= expected_size)
+          continue;
+        value     = int'($signed(received[q][r][23:0]));
+        vector_id = int'(received[q][r][47:24]);
+        found     = 1'b0;
+        foreach (line_id[q][n])
+          if (line_id[q][n] == vector_id && line_score[q][n] == value)
+            found = 1'b1;
+        if (!found)
+          return $sformatf("query %0d rank %0d: score %0d id %06h is not a scanned line of that score", q, r, value,
+                           vector_id);
+        if (r > 0 && !ranks_above(int'($signed(received[q][r-1][23:0])), int'(received[q][r-1][47:24]), value, vector_id))
+          return $sformatf("query %0d rank %0d: score %0d id %06h out of order", q, r, value, vector_id);
+      end
+      floor    = int'($signed(received[q][LIST_SIZE-1][23:0]));
+      floor_id = int'(received[q][LIST_SIZE-1][47:24]);
+      for (int r = 0; r < size[q]; r++) begin
+        found = 1'b0;
+        for (int n = 0; n < expected_size; n++)
+          if (int'(received[q][n][47:24]) == id[q][r] && int'($signed(received[q][n][23:0])) == score[q][r])
+            found = 1'b1;
+        if (found)
+          continue;
+        if (expected_size < LIST_SIZE)
+          return $sformatf("query %0d: line %06h missing with fewer than 16 lines scanned", q, id[q][r]);
+        if (score[q][r] >= floor + margin_max && !(score[q][r] == floor && id[q][r] > floor_id))
+          return $sformatf("query %0d: line %06h of score %0d missing, not below %0d + %0d", q, id[q][r],
+                           score[q][r], floor, margin_max);
+      end
+      return "";
     endfunction
 
     function int threshold(int q);
--- a/tb/vse_bench_tests_pkg.sv
+++ b/tb/vse_bench_tests_pkg.sv
@@ -45,6 +45,16 @@ package vse_bench_tests_pkg;
   localparam int     REG_DROPPED   = 'h03;
   localparam int     REG_SCRATCH   = 'h04;
   localparam int     REG_SCRATCH2  = 'h05;
+  localparam int     REG_MARGIN    = 'h06;
+
+  // Margin of the lane of the near lines in the exact margin search, bit 7
+  // set so that a signed margin shows, and the queries of that search
+  localparam int     MARGIN_EXACT   = 200;
+  localparam int     MARGIN_QUERIES = 4;
+  // Cycles allowed beyond the plane reads of the busiest bank, from the last
+  // fill beat of a set to the first result: the commit, the bound loop of
+  // the last lines and the way to the result port
+  localparam int     SCAN_SLACK     = 120;
 
   //---- Bench ----
 
@@ -72,6 +82,7 @@ package vse_bench_tests_pkg;
     prng     data_rng;
     prng     gap_rng;
     prng     ready_rng;
+    int      margin_limit;
 
     function void fail(string reason);
       if (!failed) begin
@@ -400,9 +411,15 @@ package vse_bench_tests_pkg;
       q        = expect_index / LIST_SIZE;
       rank     = expect_index % LIST_SIZE;
       expected = search.beat(q, rank);
-      if (vof.result_tdata !== expected)
+      if (search.approximate) begin
+        if ({vof.result_tdata[63:53], vof.result_tdata[51:48]} !== {expected[63:53], expected[51:48]} ||
+            (!vof.result_tdata[52] && vof.result_tdata[47:0] !== 48'd0))
+          fail($sformatf("%s: beat %0d: got %s", search.label, expect_index, describe(vof.result_tdata)));
+        search.received[q][rank] = vof.result_tdata;
+      end else if (vof.result_tdata !== expected) begin
         fail($sformatf("%s: beat %0d: got %s, expected %s", search.label, expect_index,
                        describe(vof.result_tdata), describe(expected)));
+      end
       if (vof.result_tlast !== (rank == LIST_SIZE - 1))
         fail($sformatf("%s: beat %0d: result_tlast %0d at rank %0d", search.label, expect_index, vof.result_tlast, rank));
 
@@ -410,6 +427,10 @@ package vse_bench_tests_pkg;
       if (hold_index > 0 && expect_index == hold_index)
         ready_hold = 100;
       if (expect_index == LIST_SIZE * search.queries) begin
+        if (search.approximate)
+          for (int n = 0; n < search.queries; n++)
+            if (search.approximate_error(n) != "")
+              fail($sformatf("%s: %s", search.label, search.approximate_error(n)));
         search.done      = 1'b1;
         search.last_beat = vif.cycle;
         void'(expect_refs.pop_front());
@@ -496,7 +517,7 @@ package vse_bench_tests_pkg;
 
     //---- Ring host ----
 
-    logic [15:0] scratch     [NODES][2];
+    logic [15:0] scratch     [NODES][3];
     int          ring_count  [NODES];
     realtime     core_fall;
     realtime     core_rise;
@@ -558,11 +579,21 @@ package vse_bench_tests_pkg;
     endfunction
 
     function bit writable(int hop, int address);
-      return (hop == 0) ? (address == REG_SCRATCH_C) : (address == REG_SCRATCH || address == REG_SCRATCH2);
+      return (hop == 0) ? (address == REG_SCRATCH_C)
+                        : (address == REG_SCRATCH || address == REG_SCRATCH2 || address == REG_MARGIN);
     endfunction
 
     function int scratch_slot(int hop, int address);
-      return (hop != 0 && address == REG_SCRATCH2) ? 1 : 0;
+      if (hop != 0 && address == REG_SCRATCH2)
+        return 1;
+      if (hop != 0 && address == REG_MARGIN)
+        return 2;
+      return 0;
+    endfunction
+
+    // What a register reads after a write of value
+    function logic [15:0] written_value(int hop, int address, logic [15:0] value);
+      return (hop != 0 && address == REG_MARGIN) ? {8'h00, value[7:0]} : value;
     endfunction
 
     // Value of a register that does not follow the scan: IDs, scratch, reserved.
@@ -594,7 +625,7 @@ package vse_bench_tests_pkg;
       ring_request(KIND_WRITE, hop, address, value, reply);
       ring_check(reply, KIND_REPLY, address, value, 1'b1, $sformatf("write of node %0d address %02h", hop, address));
       if (writable(hop, address))
-        scratch[hop][scratch_slot(hop, address)] = value;
+        scratch[hop][scratch_slot(hop, address)] = written_value(hop, address, value);
     endtask
 
     task ring_expect_error(int kind, int hop, int address, logic [15:0] value);
@@ -625,9 +656,21 @@ package vse_bench_tests_pkg;
       for (int hop = 0; hop < NODES; hop++) begin
         scratch[hop][0] = 16'h0000;
         scratch[hop][1] = 16'h0000;
+        scratch[hop][2] = 16'h0000;
       end
     endfunction
 
+    task ring_check_margins();
+      for (int hop = 1; hop < NODES; hop++)
+        ring_read_expect(hop, REG_MARGIN, scratch[hop][2]);
+    endtask
+
+    // The same margin in every lane, the unused upper byte set at random
+    task ring_write_margins(int margin);
+      for (int hop = 1; hop < NODES; hop++)
+        ring_write(hop, REG_MARGIN, {8'(gap_rng.next()), 8'(margin)});
+    endtask
+
     //---- Stimulus ----
 
     function reference new_search(string label, int queries);
@@ -1356,15 +1399,23 @@ package vse_bench_tests_pkg;
     // Reply to a request that overlapped a core reset: a reply or an error
     // reply to its own address, exactly once.
     task ring_either(int kind, int hop, int address, logic [15:0] data, string what);
+      int replied;
+      ring_either_kind(kind, hop, address, data, what, replied);
+    endtask
+
+    task ring_either_kind(int kind, int hop, int address, logic [15:0] data, string what, output int replied);
       ring_packet_t reply;
       logic [15:0]  expected;
       ring_wait(what, reply);
-      if (reply.header === header(KIND_ERROR, 0, address))
+      replied = KIND_ERROR;
+      if (reply.header === header(KIND_ERROR, 0, address)) begin
         expected = (kind == KIND_WRITE) ? data : 16'h0000;
-      else if (reply.header === header(KIND_REPLY, 0, address))
+      end else if (reply.header === header(KIND_REPLY, 0, address)) begin
         expected = (kind == KIND_WRITE) ? data : fixed_value(hop, address);
-      else
+        replied  = KIND_REPLY;
+      end else begin
         fail($sformatf("%s: ring reply %04h %04h", what, reply.header, reply.data));
+      end
       if (reply.data !== expected)
         fail($sformatf("%s: ring reply %04h %04h, expected data %04h", what, reply.header, reply.data, expected));
     endtask
@@ -1594,9 +1645,9 @@ package vse_bench_tests_pkg;
       ring_wait("read in the first cycle after ring reset", reply);
       ring_check(reply, KIND_REPLY, address, 16'h0000, 1'b0, "read in the first cycle after ring reset");
       value = reply.data;
-      if (value !== previous && value !== written)
+      if (value !== previous && value !== written_value(hop, address, written))
         fail($sformatf("node %0d register %02h reads %04h after the ring reset, expected %04h or %04h",
-                       hop, address, value, previous, written));
+                       hop, address, value, previous, written_value(hop, address, written)));
       scratch[hop][scratch_slot(hop, address)] = value;
       ring_quiet(40);
       ring_read_expect(hop, address, value);
@@ -1641,6 +1692,7 @@ package vse_bench_tests_pkg;
       logic [15:0] value;
       int          lines [LANES];
       int          unknown [4] = '{'h08, 'h09, 'h7F, 'hFF};
+      logic [7:0]  margin_pattern [4] = '{8'h80, 8'hFF, 8'h01, 8'(data_rng.range(2, 254))};
 
       // reset values and scratch registers
       for (int hop = 0; hop < NODES; hop++)
@@ -1653,6 +1705,10 @@ package vse_bench_tests_pkg;
       end
       ring_check_scratch();
 
+      // margins, the upper byte of each write ignored
+      for (int hop = 1; hop < NODES; hop++)
+        ring_write(hop, REG_MARGIN, {8'(data_rng.range(1, 255)), margin_pattern[hop - 1]});
+
       // writes to read-only registers are answered and ignored
       for (int hop = 0; hop < NODES; hop++)
         for (int address = 0; address < ((hop == 0) ? CLUSTER_REGS : LANE_REGS); address++)
@@ -1679,6 +1735,10 @@ package vse_bench_tests_pkg;
           ring_expect_error(KIND_WRITE, hop, address, 16'(data_rng.range(1, 16'hFFFF)));
           ring_read_expect(hop, target, scratch[hop][scratch_slot(hop, target)]);
         end
+      for (int hop = 1; hop < NODES; hop++) begin
+        ring_expect_error(KIND_WRITE, hop, REG_MARGIN ^ (1 << (hop + 2)), 16'(data_rng.range(1, 16'hFFFF)));
+        ring_read_expect(hop, REG_MARGIN, scratch[hop][2]);
+      end
 
       // requests past the last node, and replies, pass unchanged but for the hop
       for (int hop = NODES; hop < 8; hop++)
@@ -1758,6 +1818,342 @@ package vse_bench_tests_pkg;
       end
     endtask
 
+    //---- Tests: margin ----
+
+    // Small lines and queries put many scores within the margin of the 16th
+    // entry. MARGIN starts at a random value and is raised to limit in
+    // mid-scan, so the lists are judged by their properties against limit.
+    task test_margin_random(int limit);
+      reference search = new_search("random margin", 4);
+      block_set sets [$];
+      block_set s;
+
+      search.approximate = 1'b1;
+      search.margin_max  = limit;
+      for (int q = 0; q < search.queries; q++)
+        make_query(search, q, 1);
+      s = random_set('h90_0000, -4, 4);
+      for (int i = 0; i < 24; i++)
+        s.copy_line(data_rng.range(0, LANES - 1), data_rng.range(0, BANKS - 1), data_rng.range(4, BLOCK_LINES - 1),
+                    data_rng.range(0, LANES - 1), data_rng.range(0, BANKS - 1), data_rng.range(0, 3));
+      sets = {s};
+      ring_write_margins(data_rng.range(0, limit));
+
+      clear_marks();
+      start_search(search, sets);
+      push_queries(search, 1'b1);
+      push_sets(sets, 1'b1, 1'b0, 1'b0);
+      push_end();
+      wait_mark(MARK_SET);
+      repeat (100) @(posedge vif.clk);
+      ring_write_margins(limit);
+      if (search.first_valid >= 0)
+        fail("random margin: the scan ended before MARGIN was written");
+      wait_search(search);
+      ring_write_margins(0);
+    endtask
+
+    // Kinds of half lines for test_margin_exact. Against the query of its
+    // half, with threshold 127 P and a margin M from 1 to 255, a half line
+    // drops after plane 7 (cold), 6 (six) or 5 (five), or scores 127 P + k
+    // (offset), passing plane 0 when k is at least M.
+    localparam int HALF_COLD   = 0;
+    localparam int HALF_SIX    = 1;
+    localparam int HALF_FIVE   = 2;
+    localparam int HALF_OFFSET = 3;
+
+    function void half_line(block_set s, int lane, int bank, int line, int half, int kind, int k);
+      int d;
+      for (int n = 0; n < DIMS / 2; n++) begin
+        d = half * DIMS / 2 + n;
+        if (n == 2 || n == 3)
+          s.elem[lane][bank][line][d] = (kind != HALF_OFFSET) ? 8'sd0 : byte'((n == 2) ? -(k / 2) : -(k - k / 2));
+        else if (kind == HALF_COLD)
+          s.elem[lane][bank][line][d] = byte'(data_rng.range(-128, -1));
+        else if (kind == HALF_SIX)
+          s.elem[lane][bank][line][d] = byte'(data_rng.range(0, 63));
+        else if (kind == HALF_FIVE)
+          s.elem[lane][bank][line][d] = byte'(data_rng.range(96, 126));
+        else
+          s.elem[lane][bank][line][d] = 8'sd127;
+      end
+    endfunction
+
+    // An offset half line for query q, with the value of the query's first
+    // element of that half and the offset k chosen so that the sum of the
+    // test after plane 0 has a low byte below the margin and bits 10 to 8 of
+    // 100. The margin's borrow then runs through bits 8 and 9 and must stop
+    // at bit 10. The line scores 127 P + k and passes, and changing one
+    // query element keeps every threshold at 127 P.
+    function void borrow_line(reference search, block_set s, int lane, int bank, int line, int q, int margin);
+      int          d     = (q % 2) * DIMS / 2;
+      int          first = search.query[q][d];
+      logic [23:0] sum;
+
+      for (int step = 0; step < 127; step++) begin
+        search.query[q][d] = byte'((first - 1 + step) % 127 + 1);
+        for (int k = margin; k <= 256; k++) begin
+          half_line(s, lane, bank, line, q % 2, HALF_OFFSET, k);
+          sum = search.margin_operand(s, lane, bank, line, q, 0);
+          if (sum[7:0] < margin && sum[10:8] == 3'b100) begin
+            $display("margin: borrow line with query %0d element %0d at %0d, k %0d, sum %06h after plane 0", q, d,
+                     search.query[q][d], k, sum);
+            return;
+          end
+        end
+      end
+      fail("margin: bench data find no line whose margin borrow stops at bit 10");
+    endfunction
+
+    function void half_lines(block_set s, int lane, int bank, int first, int last, int kind0, int kind1, int k);
+      for (int l = first; l <= last; l++) begin
+        half_line(s, lane, bank, l, 0, kind0, k);
+        half_line(s, lane, bank, l, 1, kind1, k);
+      end
+    endfunction
+
+    // Queries alternate between the two halves of the dimensions: positive
+    // on their own half but for two elements of -1, and 0 on the other. Set
+    // 0 holds 16 lines that score 127 P against every query, so every
+    // threshold stands at 127 P when set 1 starts, and fewer than 16 lines
+    // of set 1 can enter a list, so it stays there. Every line of set 1 thus
+    // drops or passes in any scan order, and the lists and the plane reads of
+    // each bank are known. Each lane gets a margin of its own, written
+    // between the two sets while the passes of set 0 may still run.
+    task test_margin_exact();
+      reference search  = new_search("margin", MARGIN_QUERIES);
+      block_set warm    = new();
+      block_set test    = new();
+      int       margin [LANES] = '{1, 0, 255, MARGIN_EXACT};
+      int       order [LANES];
+      int       offsets [8] = '{1, 100, MARGIN_EXACT - 1, MARGIN_EXACT, MARGIN_EXACT, MARGIN_EXACT + 1, 255, 256};
+      longint   window;
+
+      for (int q = 0; q < MARGIN_QUERIES; q++)
+        for (int d = 0; d < DIMS; d++)
+          if (d / (DIMS / 2) != q % 2)
+            search.query[q][d] = 0;
+          else if (d % (DIMS / 2) == 2 || d % (DIMS / 2) == 3)
+            search.query[q][d] = -8'sd1;
+          else
+            search.query[q][d] = byte'(data_rng.range(1, 127));
+
+      warm.number('hA0_0000);
+      for (int j = 0; j < LANES; j++)
+        for (int k = 0; k < BANKS; k++) begin
+          warm.field[j][k] = 2;
+          half_lines(warm, j, k, 0, 1, HALF_OFFSET, HALF_OFFSET, 0);
+        end
+
+      test.number('hA0_1000);
+      half_lines(test, 0, 0, 0, 31, HALF_COLD, HALF_COLD, 0);
+      half_lines(test, 0, 1, 0, 31, HALF_FIVE, HALF_FIVE, 0);
+      borrow_line(search, test, 0, 1, 31, 0, margin[0]);
+      half_lines(test, 1, 0, 0, 31, HALF_COLD, HALF_COLD, 0);
+      half_lines(test, 1, 0, 13, 13, HALF_SIX, HALF_OFFSET, 256);
+      test.field[1][1] = 0;
+      half_lines(test, 2, 0, 0, 4, HALF_COLD, HALF_COLD, 0);
+      half_lines(test, 2, 0, 5, 31, HALF_OFFSET, HALF_OFFSET, 256);
+      test.field[2][0] = 5;
+      half_lines(test, 2, 1, 0, 31, HALF_FIVE, HALF_FIVE, 0);
+      half_lines(test, 3, 0, 0, 7, HALF_COLD, HALF_OFFSET, 256);
+      test.field[3][0] = 8;
+      foreach (offsets[n])
+        half_lines(test, 3, 1, n, n, HALF_OFFSET, HALF_OFFSET, offsets[n]);
+      test.field[3][1] = 8;
+
+      search.add_set(warm);
+      for (int q = 0; q < MARGIN_QUERIES; q++)
+        if (search.threshold(q) != 127 * search.positive(q))
+          fail("margin: bench data leave a threshold other than 127 P");
+      if (!search.add_set_margin(test, margin))
+        fail("margin: bench data let a line end by the order of the scan");
+
+      clear_marks();
+      expect_refs.push_back(search);
+      push_queries(search, 1'b1);
+      lane_order(order, 1'b1);
+      push_set(warm, order, 1'b0, MARK_SET, 1'b0);
+      wait_mark(MARK_SET);
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {8'(gap_rng.next()), 8'(margin[j])});
+      push_set(test, order, 1'b1, MARK_SET + 1, 1'b0);
+      push_end();
+      wait_search(search);
+
+      // No line of set 1 is read before its last fill beat, and a bank reads
+      // one plane a cycle at most.
+      window = search.first_valid - mark_cycle[MARK_SET + 1];
+      $display("margin: %0d cycles from the last fill beat to the first result, %0d plane reads in the busiest bank",
+               window, search.most_reads());
+      if (window < search.most_reads())
+        fail($sformatf("margin: %0d cycles for %0d plane reads in one bank, so lines dropped before plane 5",
+                       window, search.most_reads()));
+      if (window > search.most_reads() + SCAN_SLACK)
+        fail($sformatf("margin: %0d cycles for %0d plane reads in one bank, so lines read past plane 5",
+                       window, search.most_reads()));
+    endtask
+
+    int probe_count;
+
+    // One query. Set 0 holds 16 lines that fill the list. Set 1 follows once
+    // set 0 is surely scanned and holds line 0 of bank 0 of each lane, which
+    // drops after the sign plane in the lanes of mask and after plane 6 in
+    // the others, whatever the margin. With hold set, result_tready stays low
+    // and the task returns once the first result is offered.
+    task probe_search(string label, int mask, bit hold, output reference search);
+      block_set warm  = new();
+      block_set probe = new();
+      block_set sets [$];
+      int       order [LANES];
+      int       waited;
+
+      search = new_search(label, 1);
+      for (int d = 0; d < DIMS; d++)
+        search.query[0][d] = byte'(data_rng.range(1, 127));
+      warm.number('hB0_0000 + 'h1000 * probe_count);
+      probe.number('hB0_0800 + 'h1000 * probe_count);
+      probe_count++;
+      for (int j = 0; j < LANES; j++) begin
+        for (int k = 0; k < BANKS; k++) begin
+          warm.field[j][k] = 2;
+          for (int l = 0; l < 2; l++)
+            for (int d = 0; d < DIMS; d++)
+              warm.elem[j][k][l][d] = byte'(data_rng.range(100, 127));
+        end
+        probe.field[j] = '{1, 0};
+        for (int d = 0; d < DIMS; d++)
+          probe.elem[j][0][0][d] = byte'(mask[j] ? data_rng.range(-128, -1) : data_rng.range(0, 63));
+        probe.cut(j, 8);
+      end
+
+      search.add_set(warm);
+      for (int j = 0; j < LANES; j++)
+        for (int margin = 0; margin < 256; margin += 255)
+          if (search.drop_plane(probe, j, 0, 0, 0, search.threshold(0), 1'b1, margin) != (mask[j] ? 7 : 6))
+            fail($sformatf("%s: bench data let lane %0d drop its line elsewhere", label, j));
+      search.add_set(probe);
+
+      clear_marks();
+      expect_refs.push_back(search);
+      ready_block = hold;
+      push_queries(search, 1'b1);
+      sets = {warm};
+      push_sets(sets, 1'b0, 1'b0, 1'b0);
+      wait_mark(MARK_SET);
+      repeat (200) @(posedge vif.clk);
+      lane_order(order, 1'b1);
+      push_set(probe, order, 1'b1, MARK_SET + 1, 1'b0);
+      push_end();
+      if (!hold) begin
+        wait_search(search);
+      end else begin
+        waited = 0;
+        while (vof.result_tvalid !== 1'b1) begin
+          @(posedge vif.clk);
+          if (++waited > WAIT_LIMIT)
+            fail($sformatf("%s: no result offered", label));
+        end
+      end
+    endtask
+
+    // One query. Set 0 holds 16 lines that fill the list. Set 1 follows once
+    // set 0 is surely scanned, with bank 0 empty in every lane and 32 lines
+    // in bank 1 that drop after the sign plane. The task returns when the
+    // last fill beat of set 1 is taken. Its pass cannot start within 4
+    // cycles of that beat and needs 32 plane reads, so it runs until at
+    // least 36 cycles after it.
+    task cut_search(string label);
+      reference search = new_search(label, 1);
+      block_set warm   = new();
+      block_set cold   = new();
+      block_set sets [$];
+      int       order [LANES];
+
+      for (int d = 0; d < DIMS; d++)
+        search.query[0][d] = byte'(data_rng.range(1, 127));
+      warm.number('hB8_0000);
+      cold.number('hB8_0800);
+      for (int j = 0; j < LANES; j++) begin
+        warm.field[j] = '{2, 2};
+        cold.field[j] = '{0, 32};
+        for (int d = 0; d < DIMS; d++) begin
+          for (int n = 0; n < 4; n++)
+            warm.elem[j][n / 2][n % 2][d] = byte'(data_rng.range(100, 127));
+          for (int l = 0; l < BLOCK_LINES; l++)
+            cold.elem[j][1][l][d] = byte'(data_rng.range(-128, -1));
+        end
+      end
+
+      search.add_set(warm);
+      for (int j = 0; j < LANES; j++)
+        for (int l = 0; l < BLOCK_LINES; l++)
+          if (search.bound_after_sign(cold, j, 1, l, 0) >= search.threshold(0))
+            fail($sformatf("%s: bench data keep a line past its sign plane", label));
+      search.add_set(cold);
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
+    endtask
+
+    // MARGIN back to 0 at a core reset in mid-scan, a write outstanding at
+    // the reset, and a write in the first ring cycle after the release.
+    task core_reset_registers();
+      logic [15:0] value;
+      int          replied;
+
+      for (int hop = 1; hop < NODES; hop++)
+        ring_write(hop, REG_MARGIN, 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255)));
+      ring_check_margins();
+
+      cut_search("cut by a core reset");
+      value = 16'(data_rng.range(1, 16'hFFFF));
+      ring_send(KIND_WRITE, 3, REG_MARGIN, value);
+      while (vif.cycle < mark_cycle[MARK_SET + 1] + 24)
+        @(posedge vif.clk);
+      #(period_ns * 0.4);
+      core_reset_assert();
+      ring_either(KIND_WRITE, 3, REG_MARGIN, value, "margin write outstanding at a core reset");
+      ring_quiet(30);
+
+      @(posedge vif.clk);
+      #(period_ns * 0.6);
+      core_reset_release();
+
+      // A write that gets an error reply here is not done.
+      value = 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255));
+      ring_send(KIND_WRITE, 1, REG_MARGIN, value);
+      ring_either_kind(KIND_WRITE, 1, REG_MARGIN, value, "margin write just after a core reset", replied);
+      if (replied == KIND_REPLY)
+        scratch[1][2] = written_value(1, REG_MARGIN, value);
+      wait_core_settled();
+      ring_check_margins();
+    endtask
+
+    // MARGIN through a ring reset alone, while a search holds its results:
+    // unchanged, apart from a write outstanding at the reset, which is done at
+    // most once.
+    task ring_reset_registers();
+      reference probe;
+
+      for (int hop = 1; hop < NODES; hop++)
+        ring_write(hop, REG_MARGIN, 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255)));
+      probe_search("probe before ring reset", 4'b1001, 1'b1, probe);
+      ring_reset_during_write(2, REG_MARGIN, 3, 1'b1);
+      ring_check_margins();
+      ready_block = 1'b0;
+      wait_search(probe);
+    endtask
+
     //---- Progress ----
 
     // With +verbose, read the progress registers every 2000 cycles.
@@ -1794,6 +2190,8 @@ package vse_bench_tests_pkg;
       failed          = 1'b0;
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
+      margin_limit = -1;
+      void'($value$plusargs("margin=%d", margin_limit));
       verbose = $test$plusargs("verbose");
       void'($value$plusargs("period_ns=%f", period_ns));
       if (period_ns <= 0.0)
@@ -1849,6 +2247,7 @@ package vse_bench_tests_pkg;
       accept_open       = 1'b0;
       for (int hop = 0; hop < NODES; hop++)
         ring_count[hop] = 0;
+      probe_count       = 0;
       clear_scratch();
       clear_marks();
 
@@ -1868,8 +2267,15 @@ package vse_bench_tests_pkg;
 
       case (test_name)
         "workload":   test_workload();
-        "drop":       test_drop();
-        "random":     test_random();
+        "drop": begin
+          test_drop();
+          test_margin_exact();
+        end
+        "random": begin
+          test_random();
+          if (margin_limit >= 0)
+            test_margin_random(margin_limit);
+        end
         "burst":      test_burst();
         "short":      test_short();
         "scales": begin
@@ -1878,8 +2284,14 @@ package vse_bench_tests_pkg;
         end
         "onequery":   test_onequery();
         "fillorder":  test_fillorder();
-        "core_reset": test_core_reset();
-        "ring_reset": test_ring_reset();
+        "core_reset": begin
+          test_core_reset();
+          core_reset_registers();
+        end
+        "ring_reset": begin
+          test_ring_reset();
+          ring_reset_registers();
+        end
         "ring":       test_ring();
         default:      fail($sformatf("unknown test '%s'", test_name));
       endcase
--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -24,6 +24,11 @@ QUERY_WIDTH  = 128
 FILL_WIDTH   = 256
 PLANE_MASK   = (1 << DIMS) - 1
 
+# Lane registers of the eco revision
+REG_MARGIN   = 0x06
+MARGIN_MASK  = 0xFF
+MARGIN_PLANE = 5
+
 
 #---- Plane arithmetic ----
 
@@ -78,11 +83,16 @@ def dot(line, query):
     return sum(a * b for a, b in zip(line, query))
 
 
-def scan_line(line_planes, query_planes, positive, threshold):
+def drop_limit(threshold, margin, m):
+    """Right side of the drop test after plane m: T, or T + M from plane 5 down."""
+    return threshold + margin if m <= MARGIN_PLANE else threshold
+
+
+def scan_line(line_planes, query_planes, positive, threshold, margin=0):
     """Scan one line from the sign plane down.
 
     Returns (score, planes_read). The score is None when the line is dropped,
-    including by the exact test after plane 0. A threshold of None never drops.
+    including by the test after plane 0. A threshold of None never drops.
     """
     accumulator = 0
     for m in range(SIGN_PLANE, -1, -1):
@@ -92,7 +102,7 @@ def scan_line(line_planes, query_planes,
         else:
             accumulator = 2 * accumulator + product
         bound = (accumulator << m) + remainder_bound(positive, m)
-        if threshold is not None and bound < threshold:
+        if threshold is not None and bound < drop_limit(threshold, margin, m):
             return None, SIGN_PLANE - m + 1
     return accumulator, PLANES
 
@@ -278,6 +288,11 @@ class Cluster:
     """Transaction model of one search: query beats and fill beats in, results out."""
 
     def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        """Core reset: the search is lost and every lane register is cleared."""
+        self.margins = [0] * LANES
         self.restart()
 
     def restart(self):
@@ -289,6 +304,19 @@ class Cluster:
         self.packets       = {}
         self.end_of_scan   = False
 
+    #---- Lane registers ----
+
+    def write_lane_register(self, lane, address, data):
+        """Ring write to a lane. Returns the data of the reply, the value written."""
+        if address == REG_MARGIN:
+            self.margins[lane] = data & MARGIN_MASK
+        return data
+
+    def read_lane_register(self, lane, address):
+        if address == REG_MARGIN:
+            return self.margins[lane]
+        raise ValueError("register %02x is not modelled" % address)
+
     #---- Query port ----
 
     def query_beat(self, data, last=False, user=False):
@@ -356,8 +384,10 @@ class Cluster:
     def search(self, drop=True, rng=None):
         """Score every set against every query. Returns the 16-entry lists.
 
-        With drop set, lines are scanned against the current threshold; rng
-        shuffles the lines of each pass to stand for any lane timing.
+        With drop set, lines are scanned against the current threshold and
+        the margin of their lane; rng shuffles the lines of each pass to
+        stand for any lane timing. With a margin the lists depend on that
+        order.
         """
         if not (self.batch_done and self.end_of_scan):
             raise StreamError("search is not complete")
@@ -368,15 +398,15 @@ class Cluster:
                 query_planes = to_planes(query)
                 positive     = positive_sum(query)
                 lines = []
-                for lane_blocks in block_set:
+                for lane, lane_blocks in enumerate(block_set):
                     for block in lane_blocks:
                         for l in range(block["count"]):
-                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK))
+                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK, lane))
                 if rng is not None:
                     rng.shuffle(lines)
-                for planes, vector_id in lines:
+                for planes, vector_id, lane in lines:
                     threshold = lists[q].threshold() if drop else None
-                    score, planes_read = scan_line(planes, query_planes, positive, threshold)
+                    score, planes_read = scan_line(planes, query_planes, positive, threshold, self.margins[lane])
                     self.stats["planes"] += planes_read
                     if score is None:
                         self.stats["dropped"] += 1
@@ -392,13 +422,16 @@ class Cluster:
 
 #---- Convenience ----
 
-def run_search(queries, block_sets, drop=True, rng=None, order=None, interleave=False, close=None):
+def run_search(queries, block_sets, drop=True, rng=None, order=None, interleave=False, close=None, margins=None):
     """Drive a whole search through the model and return its result beats.
 
     block_sets is a list of dicts from lane to two Blocks; close lists, for each
     set, whether the end-of-scan mark closes it (lanes left out of the dict).
+    margins gives MARGIN of each lane, written before the search.
     """
     cluster = Cluster()
+    for lane, margin in enumerate(margins or []):
+        cluster.write_lane_register(lane, REG_MARGIN, margin)
     for q, query in enumerate(queries):
         for data, last, user in query_beats(query, q == len(queries) - 1):
             cluster.query_beat(data, last, user)
--- a/model/test_vse_model.py
+++ b/model/test_vse_model.py
@@ -282,6 +282,152 @@ class Search(unittest.TestCase):
             cluster.fill_beat(*packet[0])
 
 
+#---- Margin ----
+
+def margin_query(rng):
+    """Positive but for two elements of -1, so that a line can score up to
+    256 above 127 P."""
+    query = [rng.randint(1, 127) for _ in range(vm.DIMS)]
+    query[2] = query[3] = -1
+    return query
+
+
+def offset_line(k):
+    """Scores 127 P + k against margin_query."""
+    line = [127] * vm.DIMS
+    line[2], line[3] = -(k // 2), -(k - k // 2)
+    return line
+
+
+def bounded_line(rng, low, high):
+    """Elements from low to high but 0 where margin_query is -1."""
+    line = [rng.randint(low, high) for _ in range(vm.DIMS)]
+    line[2] = line[3] = 0
+    return line
+
+
+def scan(line, query, threshold, margin):
+    return vm.scan_line(vm.to_planes(line), vm.to_planes(query), vm.positive_sum(query), threshold, margin)
+
+
+class Margin(unittest.TestCase):
+
+    def test_zero_margin_is_base(self):
+        rng = random.Random(41)
+        queries = [vm.random_vector(rng) for _ in range(3)] + [vm.random_vector(rng, -3, 3)]
+        sets = [full_set(rng, 0), full_set(rng, 256, -20, 127)]
+        base, _ = vm.run_search(queries, sets)
+        self.assertEqual(vm.run_search(queries, sets, margins=[0] * vm.LANES)[0], base)
+        for order_seed in range(3):
+            shuffled, _ = vm.run_search(queries, sets, rng=random.Random(order_seed), margins=[0] * vm.LANES)
+            self.assertEqual(shuffled, base)
+
+    def test_margin_from_plane_5(self):
+        rng = random.Random(42)
+        query = margin_query(rng)
+        threshold = 127 * vm.positive_sum(query)
+        for _ in range(20):
+            # planes 7, 6 and 5 all bound at exactly T
+            five = bounded_line(rng, 96, 126)
+            self.assertGreater(scan(five, query, threshold, 0)[1], 3)
+            for margin in (1, 200, 255):
+                self.assertEqual(scan(five, query, threshold, margin), (None, 3))
+            six = bounded_line(rng, 0, 63)
+            for margin in (0, 255):
+                self.assertEqual(scan(six, query, threshold, margin), (None, 2))
+
+    def test_margin_boundary(self):
+        rng = random.Random(43)
+        query = margin_query(rng)
+        threshold = 127 * vm.positive_sum(query)
+        for margin in (1, 127, 128, 200, 255):
+            for k in (margin - 1, margin, min(margin + 1, 256)):
+                score, _ = scan(offset_line(k), query, threshold, margin)
+                if k < margin:
+                    self.assertIsNone(score)
+                else:
+                    self.assertEqual(score, threshold + k)
+
+    def test_register(self):
+        cluster = vm.Cluster()
+        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0)
+        self.assertEqual(cluster.write_lane_register(2, vm.REG_MARGIN, 0xA5C8), 0xA5C8)
+        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0xC8)
+        self.assertEqual(cluster.read_lane_register(1, vm.REG_MARGIN), 0)
+        cluster.restart()
+        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0xC8)
+        cluster.core_reset()
+        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0)
+
+    def test_known_lists(self):
+        """A full list at 127 P and fewer than 16 lines able to enter: the
+        list is the same in every scan order."""
+        rng = random.Random(44)
+        queries = [margin_query(rng) for _ in range(2)]
+        warm = {lane: [vm.Block(64 * lane + 32 * k, [offset_line(0)] * 2) for k in range(vm.BANKS)]
+                for lane in range(vm.LANES)}
+        offsets = [1, 100, 199, 200, 200, 201, 255, 256]
+        near = vm.Block(1000, [offset_line(k) for k in offsets])
+        fives = [vm.Block(2000 + 32 * n, [bounded_line(rng, 96, 126) for _ in range(32)]) for n in range(7)]
+        test = {lane: [near if lane == 0 else fives[2 * lane - 1], fives[2 * lane]] for lane in range(vm.LANES)}
+        for order_seed in range(4):
+            beats, cluster = vm.run_search(queries, [warm, test], rng=random.Random(order_seed), margins=[200] * vm.LANES)
+            for q, query in enumerate(queries):
+                entries = [vm.decode_result(beats[16 * q + r][0]) for r in range(vm.LIST_SIZE)]
+                floor = 127 * vm.positive_sum(query)
+                expected = [(floor + k, 1000 + l) for l, k in enumerate(offsets) if k >= 200]
+                expected.sort(key=lambda entry: (-entry[0], entry[1]))
+                expected += [(floor, 64 * lane + 32 * k + l) for lane in range(4) for k in range(2) for l in range(2)]
+                self.assertEqual([(e["score"], e["vector_id"]) for e in entries], expected[:vm.LIST_SIZE])
+
+    def test_margin_of_each_lane(self):
+        """Each lane tests its lines against its own MARGIN."""
+        rng = random.Random(46)
+        query = margin_query(rng)
+        floor = 127 * vm.positive_sum(query)
+        warm = {lane: [vm.Block(64 * lane + 32 * k, [offset_line(0)] * 2) for k in range(vm.BANKS)]
+                for lane in range(vm.LANES)}
+        near = [offset_line(k) for k in (1, 50, 120)]
+        test = {lane: [vm.Block(1000 + 32 * lane, near), vm.Block(2000 + 32 * lane, [])] for lane in range(vm.LANES)}
+        beats, _ = vm.run_search([query], [warm, test], margins=[0, 50, 120, 255])
+        entries = [vm.decode_result(word) for word, _ in beats]
+        kept = sorted((e["score"] - floor, e["vector_id"]) for e in entries if e["score"] > floor)
+        self.assertEqual(kept, sorted([(1, 1000), (50, 1001), (120, 1002), (50, 1033), (120, 1034), (120, 1066)]))
+
+    def test_properties_in_any_order(self):
+        """Every returned score is exact, and every line of the exact top 16
+        that is missing scores below the final 16th score plus M."""
+        rng = random.Random(45)
+        for trial in range(6):
+            queries = [vm.random_vector(rng, -3, 3) for _ in range(3)]
+            sets = [full_set(rng, 512 * s, -4, 4) for s in range(2)]
+            margin = rng.choice([1, 17, 40, 255])
+            exact, _ = vm.run_search(queries, sets, drop=False)
+            beats, _ = vm.run_search(queries, sets, rng=random.Random(trial), margins=[margin] * vm.LANES)
+            scores = {}
+            for block_set in sets:
+                for blocks in block_set.values():
+                    for block in blocks:
+                        for l in range(block.scanned()):
+                            scores[block.vector_id(l)] = [vm.dot(block.line(l), query) for query in queries]
+            dropped = 0
+            for q in range(len(queries)):
+                got = [vm.decode_result(beats[16 * q + r][0]) for r in range(vm.LIST_SIZE)]
+                want = [vm.decode_result(exact[16 * q + r][0]) for r in range(vm.LIST_SIZE)]
+                pairs = [(e["score"], e["vector_id"]) for e in got]
+                self.assertTrue(all(e["valid"] for e in got))
+                self.assertEqual(pairs, sorted(pairs, key=lambda entry: (-entry[0], entry[1])))
+                for score, vector_id in pairs:
+                    self.assertEqual(scores[vector_id][q], score)
+                floor = pairs[-1][0]
+                for entry in want:
+                    if (entry["score"], entry["vector_id"]) not in pairs:
+                        dropped += 1
+                        self.assertLess(entry["score"], floor + margin)
+            if margin == 255:
+                self.assertGreater(dropped, 0)
+
+
 #---- Result format ----
 
 class ResultFormat(unittest.TestCase):
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=workload",
       "+test=drop",
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seed=2 +margin=40",
       "+test=burst",
       "+test=short",
       "+test=scales",
--- a/designs/lane.json
+++ b/designs/lane.json
@@ -67,7 +67,7 @@
       "+test=workload",
       "+test=drop",
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seed=2 +margin=40",
       "+test=burst",
       "+test=short",
       "+test=scales",
