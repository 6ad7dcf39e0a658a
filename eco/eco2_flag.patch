--- a/rtl/vse_lane.sv
+++ b/rtl/vse_lane.sv
@@ -260,6 +260,7 @@
   logic [READ_BANKS-1:0]        finished_event;
   logic [READ_BANKS-1:0]        dropped_event;
   logic                         pass_event;
+  logic                         all_drop_event;
 
   vse_scheduler #(
     .READ_BANKS (READ_BANKS)
@@ -305,7 +306,8 @@
     .pair_held       (pair_held),
     .finished_event  (finished_event),
     .dropped_event   (dropped_event),
-    .pass_event      (pass_event)
+    .pass_event      (pass_event),
+    .all_drop_event  (all_drop_event)
   );
 
   //---- Banks -----------------------------------------------------------------
@@ -428,8 +430,8 @@
     .finished_event (finished_event),
     .dropped_event  (dropped_event),
     .pass_event     (pass_event),
+    .all_drop_event (all_drop_event),
     .margin         (margin),
-    .spare_read7    (16'd0),
     .reg_valid      (reg_valid),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
--- a/rtl/vse_lane_regs.sv
+++ b/rtl/vse_lane_regs.sv
@@ -14,13 +14,11 @@
   input  logic [READ_BANKS-1:0] finished_event,
   input  logic [READ_BANKS-1:0] dropped_event,
   input  logic                  pass_event,
+  input  logic                  all_drop_event,
 
   // drop-test margin
   output logic [7:0]            margin,
 
-  // read-back of a later register
-  input  logic [15:0]           spare_read7,
-
   // register access
   input  logic                  reg_valid,
   input  logic                  reg_write,
@@ -39,6 +37,7 @@
   localparam logic [7:0] ADDR_SCRATCH  = 8'h04;
   localparam logic [7:0] ADDR_SCRATCH2 = 8'h05;
   localparam logic [7:0] ADDR_MARGIN   = 8'h06;
+  localparam logic [7:0] ADDR_FLAG     = 8'h07;
 
   logic [7:0]  passes_q;
   logic [15:0] finished_q;
@@ -46,11 +45,13 @@
   logic [15:0] scratch_q;
   logic [15:0] scratch2_q;
   logic [7:0]  margin_q;
+  logic        flag_q;
   logic [1:0]  finished_count;
   logic [1:0]  dropped_count;
   (* keep *)
   logic [15:0] base_rdata;
   logic [15:0] margin_rdata;
+  logic [15:0] flag_rdata;
 
   //---- Counters --------------------------------------------------------------
 
@@ -103,10 +104,25 @@
 
   assign margin = margin_q;
 
+  //---- All-dropped flag ------------------------------------------------------
+
+  // A pass that ends in the cycle of a clearing write still sets the flag.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flag_q <= 1'b0;
+    end else if (all_drop_event) begin
+      flag_q <= 1'b1;
+    end else if (reg_valid && reg_write && reg_addr == ADDR_FLAG) begin
+      flag_q <= 1'b0;
+    end
+  end
+
+  // no end-of-pass event is lost to a clearing write of the same cycle
+  assert property (@(posedge clk) disable iff (!rst_n)
+    all_drop_event |=> flag_q);
+
   //---- Read ------------------------------------------------------------------
 
-  // Address 0x07 is held for a later revision, which drives its read-back
-  // input. This revision ties it to zero.
   always_comb begin
     reg_error = 1'b0;
     case (reg_addr)
@@ -117,7 +133,7 @@
       ADDR_SCRATCH:  base_rdata = scratch_q;
       ADDR_SCRATCH2: base_rdata = scratch2_q;
       ADDR_MARGIN:   base_rdata = 16'd0;
-      8'h07:         base_rdata = spare_read7;
+      ADDR_FLAG:     base_rdata = 16'd0;
       default: begin
         base_rdata = 16'd0;
         reg_error  = 1'b1;
@@ -125,9 +141,11 @@
     endcase
   end
 
-  // The word of the base registers is a kept net, and the margin is merged
-  // after it, so that the read multiplexer is built as in the base revision.
+  // The word of the base registers is a kept net, and the margin and flag are
+  // merged after it, so that the read multiplexer is built as in the base
+  // revision.
   assign margin_rdata = {8'd0, margin_q} & {16{reg_addr == ADDR_MARGIN}};
-  assign reg_rdata    = base_rdata | margin_rdata;
+  assign flag_rdata   = {15'd0, flag_q} & {16{reg_addr == ADDR_FLAG}};
+  assign reg_rdata    = base_rdata | margin_rdata | flag_rdata;
 
 endmodule
--- a/rtl/vse_scheduler.sv
+++ b/rtl/vse_scheduler.sv
@@ -59,7 +59,8 @@
   // event counts for the register bank
   output logic [READ_BANKS-1:0]              finished_event,
   output logic [READ_BANKS-1:0]              dropped_event,
-  output logic                               pass_event
+  output logic                               pass_event,
+  output logic                               all_drop_event
 );
 
   localparam int STAGES = 7;
@@ -83,6 +84,7 @@
   logic [READ_BANKS-1:0]             dropped;
   logic [1:0]                        slot_busy;
   logic [READ_BANKS-1:0]             oldest_done;
+  logic [READ_BANKS-1:0]             oldest_all_dropped;
 
   assign slot_query[0] = query_slot0;
   assign slot_query[1] = query_slot1;
@@ -126,8 +128,11 @@
     logic                   admit_empty;
     logic                   admit_last;
     logic                   admit;
+    logic [1:0]             admitted_q;
+    logic [1:0]             survived_q;
 
     logic                   processed;
+    logic                   survived;
     logic                   free;
     logic [2:0]             next_plane;
     logic                   need_reserve;
@@ -170,6 +175,7 @@
     //---- Stage 6 update ------------------------------------------------------
 
     assign processed      = valid_q[6] & issue_q[6];
+    assign survived       = processed & ~drop[bank] & (plane_q[6] == 3'd7);
     assign dropped[bank]  = processed & drop[bank];
     assign finished[bank] = processed & ~drop[bank] & (plane_q[6] == 3'd0);
     assign free           = ~valid_q[6] | dropped[bank] | finished[bank];
@@ -218,6 +224,26 @@
       end
     end
 
+    //---- Outcome of each pass ------------------------------------------------
+
+    // The commit of a pass clears the flags of its slot before its marker can
+    // read them, so they take no reset.
+    always_ff @(posedge clk) begin
+      for (int slot = 0; slot < 2; slot++) begin
+        if (commit && commit_slot == 1'(slot)) begin
+          admitted_q[slot] <= 1'b0;
+          survived_q[slot] <= 1'b0;
+        end else begin
+          if (admit && admit_slot_q == 1'(slot)) begin
+            admitted_q[slot] <= 1'b1;
+          end
+          if (survived && slot_q[6] == 1'(slot)) begin
+            survived_q[slot] <= 1'b1;
+          end
+        end
+      end
+    end
+
     //---- Stage fields --------------------------------------------------------
 
     assign s0_issue[bank] = issue_q[0];
@@ -241,6 +267,8 @@
     assign ring_pair[bank]   = pair_q;
     assign oldest_done[bank] = done_q[oldest_q];
 
+    assign oldest_all_dropped[bank] = admitted_q[oldest_q] & ~survived_q[oldest_q];
+
     // every drop test reads the threshold of its own query
     assert property (@(posedge clk) disable iff (!rst_n)
       issue_q[5] |-> committed_q[slot_q[5]] && slot_query[slot_q[5]] == query_q[5]);
@@ -303,10 +331,12 @@
       finished_event <= '0;
       dropped_event  <= '0;
       pass_event     <= 1'b0;
+      all_drop_event <= 1'b0;
     end else begin
       finished_event <= finished;
       dropped_event  <= dropped;
       pass_event     <= marker_grant;
+      all_drop_event <= marker_grant & (|oldest_all_dropped);
     end
   end
 
