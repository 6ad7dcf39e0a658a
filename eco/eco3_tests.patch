--- a/tb/vse_bench_pkg.sv
+++ b/tb/vse_bench_pkg.sv
@@ -169,12 +169,14 @@
     int          size  [MAX_QUERIES];
 
     // An approximate search keeps every line it scans and is judged by the
-    // properties of its lists against the largest margin held.
+    // properties of its lists against the largest margin that each lane
+    // held with DROP_OFF at 0.
     bit          approximate;
-    int          margin_max;
+    int          lane_margin [LANES];
     logic [63:0] received   [MAX_QUERIES][LIST_SIZE];
     int          line_score [MAX_QUERIES][$];
     int unsigned line_id    [MAX_QUERIES][$];
+    int          line_lane  [MAX_QUERIES][$];
 
     // Plane reads of each bank under add_set_margin
     int          reads      [LANES][BANKS];
@@ -190,14 +192,16 @@
       last_beat        = -1;
       done             = 1'b0;
       approximate      = 1'b0;
-      margin_max       = 0;
-      for (int j = 0; j < LANES; j++)
+      for (int j = 0; j < LANES; j++) begin
+        lane_margin[j] = 0;
         for (int k = 0; k < BANKS; k++)
           reads[j][k] = 0;
+      end
       for (int q = 0; q < MAX_QUERIES; q++) begin
         size[q] = 0;
         line_score[q].delete();
         line_id[q].delete();
+        line_lane[q].delete();
         for (int r = 0; r < LIST_SIZE; r++) begin
           score[q][r] = 0;
           id[q][r]    = 0;
@@ -256,6 +260,7 @@
               if (approximate) begin
                 line_score[q].push_back(dot(s, j, k, l, q));
                 line_id[q].push_back(s.vector_id(j, k, l));
+                line_lane[q].push_back(j);
               end
             end
     endfunction
@@ -326,8 +331,8 @@
     // entries first and in rank order, each a scanned line with its exact
     // score, no line missing while fewer than 16 were scanned, and every
     // line of the exact top 16 that is missing either scoring below the
-    // final 16th score plus the largest margin, or scoring that 16th score
-    // and ranking below it. Returns "" when they hold.
+    // final 16th score plus the margin of its lane, or scoring that 16th
+    // score and ranking below it. Returns "" when they hold.
     function string approximate_error(int q);
       int          expected_size = (line_score[q].size() < LIST_SIZE) ? line_score[q].size() : LIST_SIZE;
       int          value;
@@ -335,6 +340,7 @@
       bit          found;
       int          floor;
       int unsigned floor_id;
+      int          lane;
       for (int r = 0; r < LIST_SIZE; r++) begin
         if (received[q][r][52] !== (r < expected_size))
           return $sformatf("query %0d rank %0d has valid %0d with %0d lines scanned", q, r, received[q][r][52],
@@ -364,9 +370,15 @@
           continue;
         if (expected_size < LIST_SIZE)
           return $sformatf("query %0d: line %06h missing with fewer than 16 lines scanned", q, id[q][r]);
-        if (score[q][r] >= floor + margin_max && !(score[q][r] == floor && id[q][r] > floor_id))
-          return $sformatf("query %0d: line %06h of score %0d missing, not below %0d + %0d", q, id[q][r],
-                           score[q][r], floor, margin_max);
+        lane = -1;
+        foreach (line_id[q][n])
+          if (line_id[q][n] == id[q][r])
+            lane = line_lane[q][n];
+        if (lane < 0)
+          return $sformatf("query %0d: line %06h of the exact list was not scanned", q, id[q][r]);
+        if (score[q][r] >= floor + lane_margin[lane] && !(score[q][r] == floor && id[q][r] > floor_id))
+          return $sformatf("query %0d: line %06h of lane %0d, score %0d, missing, not below %0d + %0d", q,
+                           id[q][r], lane, score[q][r], floor, lane_margin[lane]);
       end
       return "";
     endfunction
--- a/tb/vse_bench_tests_pkg.sv
+++ b/tb/vse_bench_tests_pkg.sv
@@ -33,8 +33,8 @@
   localparam int     KIND_ERROR    = 3;
 
   localparam int     NODES         = 5;
-  localparam int     CLUSTER_ID    = 'h5A01;
-  localparam int     LANE_ID       = 'h5A10;
+  localparam int     CLUSTER_ID    = 'h5A02;
+  localparam int     LANE_ID       = 'h5A11;
   localparam int     CLUSTER_REGS  = 5;
   localparam int     LANE_REGS     = 8;
   localparam int     REG_SETS_C    = 'h02;
@@ -48,6 +48,10 @@
   localparam int     REG_MARGIN    = 'h06;
   localparam int     REG_FLAG      = 'h07;
 
+  // A new request may get an error reply for this many ring_clk cycles
+  // after rst_n rises, and is served after them.
+  localparam int     CORE_RESET_ERROR_CYCLES = 10;
+
   // Margin of the lane of the near lines in the exact margin search, bit 7
   // set so that a signed margin shows, and the queries of that search
   localparam int     MARGIN_EXACT   = 200;
@@ -483,6 +487,7 @@
     int           ring_due;
     bit           ring_half;
     logic [15:0]  ring_header;
+    realtime      ring_header_time;
 
     task ring_monitor();
       forever begin
@@ -546,6 +551,7 @@
       vif.ring_in_data  <= header(kind, hop, address);
       vif.ring_in_valid <= 1'b1;
       @(posedge vif.ring_clk);
+      ring_header_time = $realtime;
       vif.ring_in_data  <= data;
       @(posedge vif.ring_clk);
       vif.ring_in_valid <= 1'b0;
@@ -598,9 +604,10 @@
       return 0;
     endfunction
 
-    // What a register reads after a write of value
+    // What a register reads after a write of value. MARGIN keeps DROP_OFF
+    // in bit 8 and the margin below it.
     function logic [15:0] written_value(int hop, int address, logic [15:0] value);
-      return (hop != 0 && address == REG_MARGIN) ? {8'h00, value[7:0]} : value;
+      return (hop != 0 && address == REG_MARGIN) ? {7'h00, value[8:0]} : value;
     endfunction
 
     // Value of a register that does not follow the scan: IDs, scratch,
@@ -675,12 +682,30 @@
         ring_read_expect(hop, REG_MARGIN, scratch[hop][2]);
     endtask
 
-    // The same margin in every lane, the unused upper byte set at random
+    // The same margin in every lane, bits 15 to 9 set at random. DROP_OFF
+    // stays clear, because in a lane that holds it the margin drops nothing.
     task ring_write_margins(int margin);
       for (int hop = 1; hop < NODES; hop++)
-        ring_write(hop, REG_MARGIN, {8'(gap_rng.next()), 8'(margin)});
+        ring_write(hop, REG_MARGIN, {8'(gap_rng.next()), 8'(margin)} & 16'hFEFF);
     endtask
 
+    // Lanes whose MARGIN holds DROP_OFF
+    function int drop_off_lanes();
+      int lanes = 0;
+      for (int j = 0; j < LANES; j++)
+        if (scratch[j + 1][2][8])
+          lanes |= 1 << j;
+      return lanes;
+    endfunction
+
+    // Raise the bound of each lane of an approximate search to the margin
+    // that the lane now holds, unless its DROP_OFF is set.
+    function void note_margins(reference search);
+      for (int j = 0; j < LANES; j++)
+        if (!scratch[j + 1][2][8] && int'(scratch[j + 1][2][7:0]) > search.lane_margin[j])
+          search.lane_margin[j] = int'(scratch[j + 1][2][7:0]);
+    endfunction
+
     function void note_flags(int lanes);
       for (int j = 0; j < LANES; j++)
         if (lanes[j])
@@ -1741,7 +1766,17 @@
       end
       ring_check_scratch();
 
-      // margins, the upper byte of each write ignored
+      // MARGIN of the revision table: DROP_OFF read back, bits 15 to 9 read 0
+      for (int hop = 1; hop < NODES; hop++) begin
+        ring_write(hop, REG_MARGIN, 16'h01FF);
+        ring_read_expect(hop, REG_MARGIN, 16'h01FF);
+        ring_write(hop, REG_MARGIN, 16'hFE00);
+        ring_read_expect(hop, REG_MARGIN, 16'h0000);
+        ring_write(hop, REG_MARGIN, 16'hFFFF);
+        ring_read_expect(hop, REG_MARGIN, 16'h01FF);
+      end
+
+      // margins, bits 15 to 9 of each write ignored
       for (int hop = 1; hop < NODES; hop++)
         ring_write(hop, REG_MARGIN, {8'(data_rng.range(1, 255)), margin_pattern[hop - 1]});
 
@@ -1903,7 +1938,6 @@
       block_set s;
 
       search.approximate = 1'b1;
-      search.margin_max  = limit;
       for (int q = 0; q < search.queries; q++)
         make_query(search, q, 1);
       s = random_set('h90_0000, -4, 4);
@@ -1912,6 +1946,7 @@
                     data_rng.range(0, LANES - 1), data_rng.range(0, BANKS - 1), data_rng.range(0, 3));
       sets = {s};
       ring_write_margins(data_rng.range(0, limit));
+      note_margins(search);
 
       clear_marks();
       start_search(search, sets);
@@ -1921,6 +1956,7 @@
       wait_mark(MARK_SET);
       repeat (100) @(posedge vif.clk);
       ring_write_margins(limit);
+      note_margins(search);
       if (search.first_valid >= 0)
         fail("random margin: the scan ended before MARGIN was written");
       wait_search(search);
@@ -1960,6 +1996,17 @@
       end
     endfunction
 
+    function void half_queries(reference search);
+      for (int q = 0; q < search.queries; q++)
+        for (int d = 0; d < DIMS; d++)
+          if (d / (DIMS / 2) != q % 2)
+            search.query[q][d] = 0;
+          else if (d % (DIMS / 2) == 2 || d % (DIMS / 2) == 3)
+            search.query[q][d] = -8'sd1;
+          else
+            search.query[q][d] = byte'(data_rng.range(1, 127));
+    endfunction
+
     // Queries alternate between the two halves of the dimensions: positive
     // on their own half but for two elements of -1, and 0 on the other. Set
     // 0 holds 16 lines that score 127 P against every query, so every
@@ -1978,14 +2025,7 @@
       int       offsets [8] = '{1, 100, MARGIN_EXACT - 1, MARGIN_EXACT, MARGIN_EXACT, MARGIN_EXACT + 1, 255, 256};
       longint   window;
 
-      for (int q = 0; q < MARGIN_QUERIES; q++)
-        for (int d = 0; d < DIMS; d++)
-          if (d / (DIMS / 2) != q % 2)
-            search.query[q][d] = 0;
-          else if (d % (DIMS / 2) == 2 || d % (DIMS / 2) == 3)
-            search.query[q][d] = -8'sd1;
-          else
-            search.query[q][d] = byte'(data_rng.range(1, 127));
+      half_queries(search);
 
       warm.number('hA0_0000);
       for (int j = 0; j < LANES; j++)
@@ -2026,6 +2066,9 @@
       if (search.sign_flags(earlier, test) != 4'b1101)
         fail("margin: bench data set other flags than those of lanes 0, 2 and 3");
 
+      // Bits 15 to 9 are set at random. DROP_OFF in any lane would leave the
+      // busiest bank reading every plane or let lane 3 fill the lists, so it
+      // stays clear.
       clear_marks();
       expect_refs.push_back(search);
       push_queries(search, 1'b1);
@@ -2033,7 +2076,7 @@
       push_set(warm, order, 1'b0, MARK_SET, 1'b0);
       wait_mark(MARK_SET);
       for (int j = 0; j < LANES; j++)
-        ring_write(j + 1, REG_MARGIN, {8'(gap_rng.next()), 8'(margin[j])});
+        ring_write(j + 1, REG_MARGIN, {8'(gap_rng.next()), 8'(margin[j])} & 16'hFEFF);
       push_set(test, order, 1'b1, MARK_SET + 1, 1'b0);
       push_end();
       wait_search(search);
@@ -2237,8 +2280,9 @@
         ring_write(hop, REG_MARGIN, 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255)));
       ring_check_margins();
       ring_clear_flags();
+      $display("probe before core reset: DROP_OFF in lanes %04b", drop_off_lanes());
       probe_search("probe before core reset", 4'b0110, 1'b0, probe);
-      note_flags(4'b0110);
+      note_flags(4'b0110 & ~drop_off_lanes());
       ring_check_flags("probe before core reset");
 
       cut_search("cut by a core reset");
@@ -2297,8 +2341,9 @@
       for (int hop = 1; hop < NODES; hop++)
         ring_write(hop, REG_MARGIN, 16'(data_rng.range(1, 255) + 256 * data_rng.range(0, 255)));
       ring_clear_flags();
+      $display("probe before ring reset: DROP_OFF in lanes %04b", drop_off_lanes());
       probe_search("probe before ring reset", 4'b1001, 1'b1, probe);
-      note_flags(4'b1001);
+      note_flags(4'b1001 & ~drop_off_lanes());
       ring_check_flags("probe before ring reset");
       ring_reset_during_write(2, REG_MARGIN, 3, 1'b1);
       ring_check_flags("after a ring reset");
@@ -2307,6 +2352,245 @@
       wait_search(probe);
     endtask
 
+    //---- Tests: DROP_OFF and identifiers ----
+
+    // DROP_OFF and a margin above 0 in every lane, written before the first
+    // pass, against the half queries of test_margin_exact. Set 0 holds 16
+    // lines of 127 P. Sets 1 to 3 hold lines that drop after the sign plane
+    // in bank 0 of every lane, and in bank 1 the same but for two lines of
+    // 127 P + k, with k from 1 to the lane's margin less one, which the
+    // margin would drop. Every line is read to plane 0: sets 1 to 3 are
+    // scanned at the rate of a search without drops, the lists are exact, no
+    // line counts as dropped and no flag is set. FINISHED then counts every
+    // line scanned, so lane 1 of set 2 holds one line fewer in each bank than
+    // set 1, and a line count of set 2 that reached the pair of set 1 while
+    // set 1 was scanned would show there.
+    task test_drop_off();
+      reference search  = new_search("drop off", MAX_QUERIES);
+      reference earlier = new_search("drop off warm", MAX_QUERIES);
+      block_set warm    = new();
+      block_set sets [$];
+      block_set s;
+      int       margin [LANES];
+      int       order [LANES];
+      int       near;
+      int       lines;
+      int       total;
+      int       waited;
+      longint   window;
+      real      figure;
+
+      half_queries(search);
+      warm.number('hC0_0000);
+      for (int j = 0; j < LANES; j++) begin
+        margin[j] = data_rng.range(2, 255);
+        for (int k = 0; k < BANKS; k++) begin
+          warm.field[j][k] = 2;
+          half_lines(warm, j, k, 0, 1, HALF_OFFSET, HALF_OFFSET, 0);
+        end
+      end
+      for (int n = 1; n <= 3; n++) begin
+        s = new();
+        s.number('hC0_0000 + 'h1000 * n);
+        for (int j = 0; j < LANES; j++) begin
+          half_lines(s, j, 0, 0, BLOCK_LINES - 1, HALF_COLD, HALF_COLD, 0);
+          half_lines(s, j, 1, 0, BLOCK_LINES - 1, HALF_COLD, HALF_COLD, 0);
+          near = data_rng.range(0, BLOCK_LINES - 2);
+          for (int l = near; l <= near + 1; l++)
+            half_lines(s, j, 1, l, l, HALF_OFFSET, HALF_OFFSET, data_rng.range(1, margin[j] - 1));
+        end
+        sets.push_back(s);
+      end
+      sets[1].field[1] = '{BLOCK_LINES - 1, BLOCK_LINES - 1};
+
+      search.add_set(warm);
+      earlier.copy_queries(search);
+      earlier.add_set(warm);
+      for (int q = 0; q < MAX_QUERIES; q++) begin
+        if (search.threshold(q) != 127 * search.positive(q))
+          fail("drop off: bench data leave a threshold other than 127 P");
+        foreach (sets[n])
+          for (int j = 0; j < LANES; j++)
+            for (int k = 0; k < BANKS; k++)
+              for (int l = 0; l < BLOCK_LINES; l++)
+                if (search.drop_plane(sets[n], j, k, l, q, search.threshold(q), 1'b1, margin[j]) < 0)
+                  fail($sformatf("drop off: bench data let set %0d lane %0d bank %0d line %0d pass without DROP_OFF",
+                                 n + 1, j, k, l));
+      end
+      foreach (sets[n])
+        search.add_set(sets[n]);
+      foreach (sets[n])
+        if (search.sign_flags(earlier, sets[n]) != 4'b1111)
+          fail("drop off: bench data leave a flag clear without DROP_OFF");
+
+      ring_clear_flags();
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {7'(gap_rng.next()), 1'b1, 8'(margin[j])});
+      $display("drop off: margins %0d %0d %0d %0d in lanes 0 to 3", margin[0], margin[1], margin[2], margin[3]);
+
+      // result_tready stays low until the window is judged, so that the rate
+      // is reported before any list is compared.
+      clear_marks();
+      expect_refs.push_back(search);
+      ready_block = 1'b1;
+      push_queries(search, 1'b1);
+      lane_order(order, 1'b1);
+      push_set(warm, order, 1'b0, MARK_SET, 1'b0);
+      push_set(sets[0], order, 1'b0, MARK_SET + 1, 1'b0);
+      push_set(sets[1], order, 1'b1, MARK_SET + 2, 1'b0);
+      push_set(sets[2], order, 1'b0, MARK_SET + 3, 1'b0);
+      push_end();
+      waited = 0;
+      while (search.first_valid < 0) begin
+        @(posedge vif.clk);
+        if (++waited > WAIT_LIMIT)
+          fail("drop off: no result offered");
+      end
+
+      // Sets 1 to 3, each filled while the one before is scanned
+      total = 0;
+      foreach (sets[n])
+        total += sets[n].lines();
+      window = search.first_valid - mark_cycle[MARK_SET + 1];
+      figure = rate(total * MAX_QUERIES, window);
+      $display("FIGURE dropoff_lines_per_cycle %.3f", figure);
+      if (figure < 0.97 || figure > 1.0)
+        fail($sformatf("dropoff_lines_per_cycle %.3f outside 0.97 to 1.0 (%0d cycles)", figure, window));
+      ready_block = 1'b0;
+      wait_search(search);
+
+      for (int j = 0; j < LANES; j++) begin
+        lines = warm.count(j, 0) + warm.count(j, 1);
+        foreach (sets[n])
+          lines += sets[n].count(j, 0) + sets[n].count(j, 1);
+        ring_read_expect(j + 1, REG_PASSES, 16'(4 * MAX_QUERIES));
+        ring_read_expect(j + 1, REG_FINISHED, 16'(lines * MAX_QUERIES));
+        ring_read_expect(j + 1, REG_DROPPED, 16'h0000);
+      end
+      ring_check_flags("drop off, cold blocks in every lane");
+    endtask
+
+    // DROP_OFF in one lane alone, over a margin of 255 that it overrides,
+    // and a margin of 255 in another lane. The list is bounded lane by lane,
+    // so no line of the lane with DROP_OFF may be missing above T_final.
+    task test_margin_one_off(int limit);
+      reference search = new_search("one lane without drops", 4);
+      block_set sets [$];
+      block_set s;
+      int       off  = data_rng.range(0, LANES - 1);
+      int       wide = (off + data_rng.range(1, LANES - 1)) % LANES;
+
+      search.approximate = 1'b1;
+      for (int q = 0; q < search.queries; q++)
+        make_query(search, q, 1);
+      s = random_set('h98_0000, -4, 4);
+      for (int i = 0; i < 24; i++)
+        s.copy_line(data_rng.range(0, LANES - 1), data_rng.range(0, BANKS - 1), data_rng.range(4, BLOCK_LINES - 1),
+                    data_rng.range(0, LANES - 1), data_rng.range(0, BANKS - 1), data_rng.range(0, 3));
+      sets = {s};
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {7'(gap_rng.next()), 1'(j == off),
+                                       (j == off || j == wide) ? 8'd255 : 8'(data_rng.range(0, limit))});
+      note_margins(search);
+      $display("one lane without drops: DROP_OFF in lane %0d, bound %0d %0d %0d %0d in lanes 0 to 3", off,
+               search.lane_margin[0], search.lane_margin[1], search.lane_margin[2], search.lane_margin[3]);
+      run_search(search, sets, 1'b1, 1'b0, 1'b0);
+    endtask
+
+    // Return so that the header of a request sent next enters the ring at
+    // the first ring_clk edge after the error window of the last core reset.
+    // ring_send drives the header after its first edge.
+    task wait_error_window();
+      while ($realtime <= core_rise + (CORE_RESET_ERROR_CYCLES - 2) * 2.0 * RING_HALF_NS)
+        @(posedge vif.ring_clk);
+    endtask
+
+    // Reply to a read of a node's ID sent after a core reset. An error reply
+    // is allowed only to a request whose header entered the ring within
+    // CORE_RESET_ERROR_CYCLES of the release, and a later read must then be
+    // served.
+    task core_reset_identifier(int hop, string what);
+      ring_packet_t reply;
+      real          cycles = (ring_header_time - core_rise) / (2.0 * RING_HALF_NS);
+
+      ring_wait(what, reply);
+      $display("%s: node %0d answered with kind %0d a request sent %.1f ring_clk cycles after rst_n rose", what, hop,
+               reply.header[15:14], cycles);
+      if (reply.header === header(KIND_ERROR, 0, 0)) begin
+        if (reply.data !== 16'h0000)
+          fail($sformatf("%s: error reply from node %0d with data %04h", what, hop, reply.data));
+        if (cycles > CORE_RESET_ERROR_CYCLES)
+          fail($sformatf("%s: error reply from node %0d to a request sent %.1f ring_clk cycles after rst_n rose",
+                         what, hop, cycles));
+        wait_error_window();
+        ring_read_expect(hop, 0, fixed_value(hop, 0));
+      end else begin
+        ring_check(reply, KIND_REPLY, 0, fixed_value(hop, 0), 1'b1, $sformatf("%s, node %0d", what, hop));
+      end
+    endtask
+
+    // Identifiers in the first ring access after a core reset: in the first
+    // round sent at once, in the second as soon as the error window has
+    // passed. Before each reset of the first round every lane holds DROP_OFF
+    // and a margin, which the reset clears.
+    task core_reset_identifiers();
+      for (int round = 0; round < 2; round++)
+        for (int hop = 0; hop < NODES; hop++) begin
+          if (round == 0)
+            for (int node = 1; node < NODES; node++)
+              ring_write(node, REG_MARGIN, {7'(gap_rng.next()), 1'b1, 8'(data_rng.range(0, 255))});
+          @(posedge vif.clk);
+          #(period_ns * 0.4);
+          core_reset_assert();
+          repeat (3) @(posedge vif.clk);
+          #(period_ns * 0.5);
+          core_reset_release();
+          if (round == 1)
+            wait_error_window();
+          ring_send(KIND_READ, hop, 0, 16'h0000);
+          core_reset_identifier(hop, (round == 0) ? "ID read at once after a core reset"
+                                                  : "ID read after the error window of a core reset");
+          wait_core_settled();
+          if (round == 0)
+            ring_check_margins();
+        end
+    endtask
+
+    // Identifiers in the first request after a ring reset, sent at the
+    // third ring_clk edge after release, which the node holds until its
+    // handshake ends and then serves. DROP_OFF in some lanes stays through
+    // the resets, and a search after them sets the flags of the others only.
+    task ring_reset_identifiers();
+      reference     probe;
+      ring_packet_t reply;
+      int           off = data_rng.range(1, (1 << LANES) - 2);
+
+      for (int j = 0; j < LANES; j++)
+        ring_write(j + 1, REG_MARGIN, {7'(gap_rng.next()), 1'(off[j]), 8'(data_rng.range(0, 255))});
+      $display("ring resets: DROP_OFF in lanes %04b", drop_off_lanes());
+
+      for (int hop = 0; hop < NODES; hop++) begin
+        @(posedge vif.ring_clk);
+        #1.3;
+        vif.ring_rst_n = 1'b0;
+        repeat (4) @(posedge vif.ring_clk);
+        #1.7;
+        vif.ring_rst_n = 1'b1;
+        @(posedge vif.ring_clk);
+        ring_send(KIND_READ, hop, 0, 16'h0000);
+        ring_wait("ID read in the first cycle after a ring reset", reply);
+        ring_check(reply, KIND_REPLY, 0, fixed_value(hop, 0), 1'b1,
+                   $sformatf("ID read in the first cycle after a ring reset, node %0d", hop));
+        ring_quiet(20);
+      end
+      ring_check_margins();
+
+      ring_clear_flags();
+      probe_search("probe after ring resets", 4'b1111, 1'b0, probe);
+      note_flags(4'b1111 & ~off);
+      ring_check_flags("probe after ring resets");
+    endtask
+
     //---- Progress ----
 
     // With +verbose, read the progress registers every 2000 cycles.
@@ -2432,11 +2716,14 @@
           check_drop_flags();
           test_margin_exact();
           empty_bank_search();
+          test_drop_off();
         end
         "random": begin
           test_random();
-          if (margin_limit >= 0)
+          if (margin_limit >= 0) begin
             test_margin_random(margin_limit);
+            test_margin_one_off(margin_limit);
+          end
         end
         "burst":      test_burst();
         "short":      test_short();
@@ -2447,11 +2734,13 @@
         "onequery":   test_onequery();
         "fillorder":  test_fillorder();
         "core_reset": begin
+          core_reset_identifiers();
           test_core_reset();
           core_reset_registers();
         end
         "ring_reset": begin
           test_ring_reset();
+          ring_reset_identifiers();
           ring_reset_registers();
         end
         "ring":       test_ring();
--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -24,11 +24,15 @@
 FILL_WIDTH   = 256
 PLANE_MASK   = (1 << DIMS) - 1
 
-# Lane registers of the eco revision
+# Registers of the ECO 3 revision
+REG_ID       = 0x00
 REG_MARGIN   = 0x06
 REG_FLAG     = 0x07
 MARGIN_MASK  = 0xFF
 MARGIN_PLANE = 5
+DROP_OFF_BIT = 8
+LANE_ID      = 0x5A11
+CLUSTER_ID   = 0x5A02
 
 
 #---- Plane arithmetic ----
@@ -294,8 +298,9 @@
     def core_reset(self):
         """Core reset: the search is lost and every lane register is cleared.
         A ring reset alone changes nothing that the model holds."""
-        self.margins = [0] * LANES
-        self.flags   = [False] * LANES
+        self.margins  = [0] * LANES
+        self.drop_off = [False] * LANES
+        self.flags    = [False] * LANES
         self.restart()
 
     def restart(self):
@@ -312,18 +317,26 @@
     def write_lane_register(self, lane, address, data):
         """Ring write to a lane. Returns the data of the reply, the value written."""
         if address == REG_MARGIN:
-            self.margins[lane] = data & MARGIN_MASK
+            self.margins[lane]  = data & MARGIN_MASK
+            self.drop_off[lane] = bool((data >> DROP_OFF_BIT) & 1)
         if address == REG_FLAG:
             self.flags[lane] = False
         return data
 
     def read_lane_register(self, lane, address):
+        if address == REG_ID:
+            return LANE_ID
         if address == REG_MARGIN:
-            return self.margins[lane]
+            return self.margins[lane] | (int(self.drop_off[lane]) << DROP_OFF_BIT)
         if address == REG_FLAG:
             return int(self.flags[lane])
         raise ValueError("register %02x is not modelled" % address)
 
+    def read_cluster_register(self, address):
+        if address == REG_ID:
+            return CLUSTER_ID
+        raise ValueError("register %02x is not modelled" % address)
+
     #---- Query port ----
 
     def query_beat(self, data, last=False, user=False):
@@ -394,13 +407,15 @@
         With drop set, lines are scanned against the current threshold and
         the margin of their lane; rng shuffles the lines of each pass to
         stand for any lane timing. With a margin the lists depend on that
-        order. At the end of each pass, a lane whose bank admitted lines and
-        dropped each of them after the sign plane sets its flag.
+        order. A lane with DROP_OFF set drops nothing and scores every line
+        to plane 0. At the end of each pass, a lane whose bank admitted lines
+        and dropped each of them after the sign plane sets its flag.
         """
         if not (self.batch_done and self.end_of_scan):
             raise StreamError("search is not complete")
         lists = [TopList() for _ in self.queries]
-        self.stats = {"finished": 0, "dropped": 0, "inserts": 0, "planes": 0}
+        self.stats = {"finished": 0, "dropped": 0, "inserts": 0, "planes": 0,
+                      "lane_finished": [0] * LANES, "lane_dropped": [0] * LANES}
         for block_set in self.sets:
             for q, query in enumerate(self.queries):
                 query_planes = to_planes(query)
@@ -415,7 +430,7 @@
                 admitted = set()
                 kept     = set()
                 for planes, vector_id, lane, bank in lines:
-                    threshold = lists[q].threshold() if drop else None
+                    threshold = lists[q].threshold() if drop and not self.drop_off[lane] else None
                     score, planes_read = scan_line(planes, query_planes, positive, threshold, self.margins[lane])
                     self.stats["planes"] += planes_read
                     admitted.add((lane, bank))
@@ -423,8 +438,10 @@
                         kept.add((lane, bank))
                     if score is None:
                         self.stats["dropped"] += 1
+                        self.stats["lane_dropped"][lane] += 1
                         continue
                     self.stats["finished"] += 1
+                    self.stats["lane_finished"][lane] += 1
                     if lists[q].insert(score, vector_id):
                         self.stats["inserts"] += 1
                 for lane, bank in admitted - kept:
@@ -442,7 +459,8 @@
 
     block_sets is a list of dicts from lane to two Blocks; close lists, for each
     set, whether the end-of-scan mark closes it (lanes left out of the dict).
-    margins gives MARGIN of each lane, written before the search.
+    margins gives MARGIN of each lane, written before the search, DROP_OFF
+    in bit 8.
     """
     cluster = Cluster()
     for lane, margin in enumerate(margins or []):
--- a/model/test_vse_model.py
+++ b/model/test_vse_model.py
@@ -352,10 +352,11 @@
         cluster = vm.Cluster()
         self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0)
         self.assertEqual(cluster.write_lane_register(2, vm.REG_MARGIN, 0xA5C8), 0xA5C8)
-        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0xC8)
+        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0x1C8)
+        self.assertEqual(cluster.margins[2], 0xC8)
         self.assertEqual(cluster.read_lane_register(1, vm.REG_MARGIN), 0)
         cluster.restart()
-        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0xC8)
+        self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0x1C8)
         cluster.core_reset()
         self.assertEqual(cluster.read_lane_register(2, vm.REG_MARGIN), 0)
 
@@ -529,6 +530,148 @@
         self.assertFalse(cluster.flags[2])
 
 
+#---- DROP_OFF ----
+
+def near_set(rng, margins, cold_banks):
+    """Set 1 of a DROP_OFF search: in each lane the bank of cold_banks holds
+    lines that drop after the sign plane, the other lines of 127 P + k with k
+    below the lane's margin, which the margin alone drops."""
+    block_set = {}
+    for lane in range(vm.LANES):
+        blocks = []
+        for k in range(vm.BANKS):
+            if k == cold_banks[lane]:
+                lines = [bounded_line(rng, -128, -1) for _ in range(vm.BLOCK_LINES)]
+            else:
+                lines = [offset_line(rng.randint(1, margins[lane] - 1)) for _ in range(vm.BLOCK_LINES)]
+            blocks.append(vm.Block(0x1000 + 64 * lane + 32 * k, lines))
+        block_set[lane] = blocks
+    return block_set
+
+
+def warm_set():
+    """16 lines of 127 P against every margin_query."""
+    return {lane: [vm.Block(64 * lane + 32 * k, [offset_line(0)] * 2) for k in range(vm.BANKS)]
+            for lane in range(vm.LANES)}
+
+
+def lane_of(vector_id):
+    """Lane of a vector of warm_set, near_set or full_set(rng, 512 s)."""
+    return (vector_id % 512) // 64 if vector_id < 0x1000 else (vector_id - 0x1000) // 64
+
+
+class DropOff(unittest.TestCase):
+
+    def setUp(self):
+        self.rng = random.Random(61)
+        self.queries = [margin_query(self.rng) for _ in range(3)]
+
+    def test_register(self):
+        cluster = vm.Cluster()
+        self.assertEqual(cluster.read_lane_register(0, vm.REG_ID), 0x5A11)
+        self.assertEqual(cluster.read_cluster_register(vm.REG_ID), 0x5A02)
+        for written, read in ((0x01FF, 0x01FF), (0xFFFF, 0x01FF), (0xFE00, 0x0000), (0x0100, 0x0100),
+                              (0x00FF, 0x00FF)):
+            self.assertEqual(cluster.write_lane_register(3, vm.REG_MARGIN, written), written)
+            self.assertEqual(cluster.read_lane_register(3, vm.REG_MARGIN), read)
+        cluster.write_lane_register(1, vm.REG_MARGIN, 0x0137)
+        self.assertEqual((cluster.margins[1], cluster.drop_off[1]), (0x37, True))
+        self.assertEqual(cluster.drop_off, [False, True, False, False])
+        cluster.restart()
+        self.assertEqual(cluster.read_lane_register(1, vm.REG_MARGIN), 0x0137)
+        cluster.core_reset()
+        self.assertEqual(cluster.read_lane_register(1, vm.REG_MARGIN), 0)
+        self.assertEqual(cluster.drop_off, [False] * vm.LANES)
+
+    def test_every_lane_gives_exact_lists(self):
+        """With DROP_OFF and a margin in every lane the lists are exact in any
+        scan order, and with the margin alone they are not."""
+        margins = [255, 128, 2, 200]
+        sets = [warm_set(), near_set(self.rng, margins, [0, 1, 1, 0])]
+        exact, _ = vm.run_search(self.queries, sets, drop=False)
+        for order_seed in range(3):
+            beats, cluster = vm.run_search(self.queries, sets, rng=random.Random(order_seed),
+                                           margins=[0x100 | margin for margin in margins])
+            self.assertEqual(beats, exact)
+            self.assertEqual(cluster.stats["dropped"], 0)
+        margin_only, _ = vm.run_search(self.queries, sets, margins=margins)
+        self.assertNotEqual(margin_only, exact)
+
+    def test_counters_and_flag(self):
+        """A lane with DROP_OFF finishes every line and sets no flag for a
+        block that sets it without DROP_OFF, and the other lanes drop."""
+        margins = [255, 255, 255, 255]
+        sets = [warm_set(), near_set(self.rng, margins, [0, 1, 0, 1])]
+        _, plain = vm.run_search(self.queries, sets, margins=margins)
+        self.assertEqual(plain.flags, [True] * vm.LANES)
+        _, cluster = vm.run_search(self.queries, sets, margins=[0x1FF, 0xFF, 0x1FF, 0xFF])
+        lines = 2 * 2 + 2 * vm.BLOCK_LINES
+        for lane in (0, 2):
+            self.assertEqual(cluster.stats["lane_dropped"][lane], 0)
+            self.assertEqual(cluster.stats["lane_finished"][lane], lines * len(self.queries))
+        for lane in (1, 3):
+            self.assertEqual(cluster.stats["lane_dropped"][lane], 2 * vm.BLOCK_LINES * len(self.queries))
+        self.assertEqual(cluster.flags, [False, True, False, True])
+
+    def test_every_plane_read(self):
+        rng = random.Random(62)
+        queries = [vm.random_vector(rng, 1, 127) for _ in range(2)]
+        warm = {lane: [vm.Block(64 * lane + 32 * k, [[127] * vm.DIMS] * 32) for k in range(2)] for lane in range(4)}
+        cold = full_set(rng, 1000, -128, -1)
+        _, dropping = vm.run_search(queries, [warm, cold])
+        _, reading = vm.run_search(queries, [warm, cold], margins=[0x100] * vm.LANES)
+        self.assertEqual(dropping.stats["planes"], 256 * len(queries) * (vm.PLANES + 1))
+        self.assertEqual(reading.stats["planes"], 512 * len(queries) * vm.PLANES)
+
+    def test_lane_by_lane_bound(self):
+        """DROP_OFF in lane 1 with a margin of 255 that it ignores, 255 in lane
+        2: every missing vector of lane i scores below T_final + M_i or ties
+        T_final, with M_1 = 0."""
+        rng = random.Random(63)
+        effective = [40, 0, 255, 17]
+        written = [40, 0x1FF, 255, 17]
+        missing = [0] * vm.LANES
+        for trial in range(6):
+            queries = [vm.random_vector(rng, -3, 3) for _ in range(3)]
+            sets = [full_set(rng, 512 * s, -4, 4) for s in range(2)]
+            exact, _ = vm.run_search(queries, sets, drop=False)
+            beats, cluster = vm.run_search(queries, sets, rng=random.Random(trial), margins=written)
+            self.assertEqual(cluster.stats["lane_dropped"][1], 0)
+            for q in range(len(queries)):
+                got = [vm.decode_result(beats[16 * q + r][0]) for r in range(vm.LIST_SIZE)]
+                pairs = [(e["score"], e["vector_id"]) for e in got]
+                floor, floor_id = pairs[-1]
+                for r in range(vm.LIST_SIZE):
+                    entry = vm.decode_result(exact[16 * q + r][0])
+                    if (entry["score"], entry["vector_id"]) in pairs:
+                        continue
+                    lane = lane_of(entry["vector_id"])
+                    tied = entry["score"] == floor and entry["vector_id"] > floor_id
+                    self.assertTrue(entry["score"] < floor + effective[lane] or tied)
+                    missing[lane] += 1
+        self.assertEqual(missing[1], 0)
+        self.assertGreater(missing[2], 0)
+
+    def test_margin_applies_once_cleared(self):
+        """A write of the margin alone clears DROP_OFF, and the lane drops
+        again with its margin."""
+        sets = [warm_set(), near_set(self.rng, [255] * vm.LANES, [0, 0, 0, 0])]
+        cluster = vm.Cluster()
+        for lane in range(vm.LANES):
+            cluster.write_lane_register(lane, vm.REG_MARGIN, 0x1FF)
+            cluster.write_lane_register(lane, vm.REG_MARGIN, 0x0FF)
+        for q, query in enumerate(self.queries):
+            for data, last, user in vm.query_beats(query, q == len(self.queries) - 1):
+                cluster.query_beat(data, last, user)
+        for block_set in sets:
+            for beat in vm.set_beats(block_set):
+                cluster.fill_beat(*beat)
+        cluster.fill_beat(*vm.end_of_scan_beat())
+        cluster.search()
+        self.assertEqual(cluster.stats["finished"], vm.LIST_SIZE * len(self.queries))
+        self.assertEqual(cluster.stats["dropped"], 2 * vm.LANES * vm.BLOCK_LINES * len(self.queries))
+
+
 #---- Result format ----
 
 class ResultFormat(unittest.TestCase):
