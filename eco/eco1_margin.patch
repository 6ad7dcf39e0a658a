--- a/rtl/vse_bank.sv
+++ b/rtl/vse_bank.sv
@@ -37,6 +37,9 @@
   input  logic [23:0]        threshold_slot1,
   input  logic [1:0]         threshold_valid,
 
+  // drop-test margin
+  input  logic [7:0]         margin,
+
   // block base IDs by pair
   input  logic [23:0]        base_pair0,
   input  logic [23:0]        base_pair1,
@@ -56,6 +59,12 @@
   logic [20:0]        positive_shifted_q;
   logic [20:0]        remainder_q;
   logic signed [15:0] product;
+  (* keep *)
+  logic [23:0]        bound_sum;
+  logic [7:0]         margin_term;
+  logic [8:0]         margin_low;
+  logic [23:8]        zeros_below;
+  logic [23:8]        margin_high;
   logic [23:0]        bound_base_q;
   logic [7:0]         plane_select_q;
   logic               negate_q;
@@ -117,8 +126,27 @@
     remainder_q <= positive_shifted_q - {7'd0, positive_q};
   end
 
+  // The sum before the margin is a kept net, so that its adder is built as in
+  // the base revision and the margin is subtracted after it.
+  assign bound_sum = accumulator_q[3] + {3'd0, remainder_q};
+
+  // margin from plane 5 down
+  assign margin_term = (s3_plane <= 3'd5) ? margin : 8'd0;
+
+  // The margin is taken from the low byte. Its borrow then clears the run of
+  // zeros above it in one step, so that it does not ripple through the upper
+  // bits of the sum, which come last.
+  assign margin_low = {1'b0, bound_sum[7:0]} - {1'b0, margin_term};
+
+  assign zeros_below[8] = 1'b1;
+  for (genvar index = 9; index < 24; index++) begin : g_zeros
+    assign zeros_below[index] = zeros_below[index-1] & ~bound_sum[index-1];
+  end
+
+  assign margin_high = bound_sum[23:8] ^ ({16{margin_low[8]}} & zeros_below);
+
   always_ff @(posedge clk) begin
-    bound_base_q   <= accumulator_q[3] + {3'd0, remainder_q};
+    bound_base_q   <= {margin_high, margin_low[7:0]};
     plane_select_q <= 8'd1 << s3_plane;
     negate_q       <= (s3_plane == 3'd7);
   end
--- a/rtl/vse_lane.sv
+++ b/rtl/vse_lane.sv
@@ -244,6 +244,7 @@
   logic [READ_BANKS-1:0]        drop;
   logic [READ_BANKS-1:0][23:0]  score;
   logic [READ_BANKS-1:0][23:0]  vector_id;
+  logic [7:0]                   margin;
 
   logic [READ_BANKS-1:0]        reserve_request;
   logic [READ_BANKS-1:0]        reserve_grant;
@@ -337,6 +338,7 @@
       .threshold_slot0 (threshold_slot0),
       .threshold_slot1 (threshold_slot1),
       .threshold_valid (threshold_valid),
+      .margin          (margin),
       .base_pair0      (base_pair0[bank]),
       .base_pair1      (base_pair1[bank]),
       .drop            (drop[bank]),
@@ -426,7 +428,7 @@
     .finished_event (finished_event),
     .dropped_event  (dropped_event),
     .pass_event     (pass_event),
-    .spare_read6    (16'd0),
+    .margin         (margin),
     .spare_read7    (16'd0),
     .reg_valid      (reg_valid),
     .reg_write      (reg_write),
--- a/rtl/vse_lane_regs.sv
+++ b/rtl/vse_lane_regs.sv
@@ -15,8 +15,10 @@
   input  logic [READ_BANKS-1:0] dropped_event,
   input  logic                  pass_event,
 
-  // read-back of later registers
-  input  logic [15:0]           spare_read6,
+  // drop-test margin
+  output logic [7:0]            margin,
+
+  // read-back of a later register
   input  logic [15:0]           spare_read7,
 
   // register access
@@ -36,14 +38,19 @@
   localparam logic [7:0] ADDR_DROPPED  = 8'h03;
   localparam logic [7:0] ADDR_SCRATCH  = 8'h04;
   localparam logic [7:0] ADDR_SCRATCH2 = 8'h05;
+  localparam logic [7:0] ADDR_MARGIN   = 8'h06;
 
   logic [7:0]  passes_q;
   logic [15:0] finished_q;
   logic [15:0] dropped_q;
   logic [15:0] scratch_q;
   logic [15:0] scratch2_q;
+  logic [7:0]  margin_q;
   logic [1:0]  finished_count;
   logic [1:0]  dropped_count;
+  (* keep *)
+  logic [15:0] base_rdata;
+  logic [15:0] margin_rdata;
 
   //---- Counters --------------------------------------------------------------
 
@@ -84,26 +91,43 @@
     end
   end
 
+  //---- Margin ----------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      margin_q <= 8'd0;
+    end else if (reg_valid && reg_write && reg_addr == ADDR_MARGIN) begin
+      margin_q <= reg_wdata[7:0];
+    end
+  end
+
+  assign margin = margin_q;
+
   //---- Read ------------------------------------------------------------------
 
-  // Addresses 0x06 and 0x07 are held for later revisions, which drive their
-  // read-back inputs. This revision ties them to zero.
+  // Address 0x07 is held for a later revision, which drives its read-back
+  // input. This revision ties it to zero.
   always_comb begin
     reg_error = 1'b0;
     case (reg_addr)
-      ADDR_ID:       reg_rdata = LANE_ID;
-      ADDR_STATUS:   reg_rdata = {8'd0, passes_q};
-      ADDR_FINISHED: reg_rdata = finished_q;
-      ADDR_DROPPED:  reg_rdata = dropped_q;
-      ADDR_SCRATCH:  reg_rdata = scratch_q;
-      ADDR_SCRATCH2: reg_rdata = scratch2_q;
-      8'h06:         reg_rdata = spare_read6;
-      8'h07:         reg_rdata = spare_read7;
+      ADDR_ID:       base_rdata = LANE_ID;
+      ADDR_STATUS:   base_rdata = {8'd0, passes_q};
+      ADDR_FINISHED: base_rdata = finished_q;
+      ADDR_DROPPED:  base_rdata = dropped_q;
+      ADDR_SCRATCH:  base_rdata = scratch_q;
+      ADDR_SCRATCH2: base_rdata = scratch2_q;
+      ADDR_MARGIN:   base_rdata = 16'd0;
+      8'h07:         base_rdata = spare_read7;
       default: begin
-        reg_rdata = 16'd0;
-        reg_error = 1'b1;
+        base_rdata = 16'd0;
+        reg_error  = 1'b1;
       end
     endcase
   end
 
+  // The word of the base registers is a kept net, and the margin is merged
+  // after it, so that the read multiplexer is built as in the base revision.
+  assign margin_rdata = {8'd0, margin_q} & {16{reg_addr == ADDR_MARGIN}};
+  assign reg_rdata    = base_rdata | margin_rdata;
+
 endmodule
