diff -ruN a/rtl/vse_bank.sv b/rtl/vse_bank.sv
--- a/rtl/vse_bank.sv
+++ b/rtl/vse_bank.sv
@@ -37,8 +37,9 @@
   input  logic [23:0]        threshold_slot1,
   input  logic [1:0]         threshold_valid,
 
-  // drop-test margin
+  // drop-test margin and switch
   input  logic [7:0]         margin,
+  input  logic               drop_off,
 
   // block base IDs by pair
   input  logic [23:0]        base_pair0,
@@ -52,6 +53,8 @@
 
   logic [127:0]       read_data [2];
   logic [127:0]       line_plane;
+  (* keep *)
+  logic               drop_test;
   logic [127:0]       line_slot0_q;
   logic [127:0]       line_slot1_q;
   logic [13:0]        positive;
@@ -189,8 +192,12 @@
   assign threshold    = s5_slot ? threshold_slot1 : threshold_slot0;
   assign threshold_ok = s5_slot ? threshold_valid[1] : threshold_valid[0];
 
+  // The test's result is a kept net, so that the register's gate is added
+  // after it and the comparator stays as built.
+  assign drop_test = s5_issue & threshold_ok & (bound_q < threshold);
+
   always_ff @(posedge clk) begin
-    drop      <= s5_issue & threshold_ok & (bound_q < threshold);
+    drop      <= drop_test & ~drop_off;
     vector_id <= (s5_pair ? base_pair1 : base_pair0) + {19'd0, s5_line};
   end
 
diff -ruN a/rtl/vse_cluster_regs.sv b/rtl/vse_cluster_regs.sv
--- a/rtl/vse_cluster_regs.sv
+++ b/rtl/vse_cluster_regs.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0]  ADDR_SETS    = 8'h02;
   localparam logic [7:0]  ADDR_SCRATCH = 8'h03;
   localparam logic [7:0]  ADDR_INSERTS = 8'h04;
-  localparam logic [15:0] BLOCK_ID     = 16'h5A01;
+  localparam logic [15:0] BLOCK_ID     = 16'h5A02;
 
   //---- Counters ----
   // Counts of a search stay readable after its results until the first
diff -ruN a/rtl/vse_lane.sv b/rtl/vse_lane.sv
--- a/rtl/vse_lane.sv
+++ b/rtl/vse_lane.sv
@@ -245,6 +245,7 @@
   logic [READ_BANKS-1:0][23:0]  score;
   logic [READ_BANKS-1:0][23:0]  vector_id;
   logic [7:0]                   margin;
+  logic                         drop_off;
 
   logic [READ_BANKS-1:0]        reserve_request;
   logic [READ_BANKS-1:0]        reserve_grant;
@@ -341,6 +342,7 @@
       .threshold_slot1 (threshold_slot1),
       .threshold_valid (threshold_valid),
       .margin          (margin),
+      .drop_off        (drop_off),
       .base_pair0      (base_pair0[bank]),
       .base_pair1      (base_pair1[bank]),
       .drop            (drop[bank]),
@@ -432,6 +434,7 @@
     .pass_event     (pass_event),
     .all_drop_event (all_drop_event),
     .margin         (margin),
+    .drop_off       (drop_off),
     .reg_valid      (reg_valid),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
diff -ruN a/rtl/vse_lane_regs.sv b/rtl/vse_lane_regs.sv
--- a/rtl/vse_lane_regs.sv
+++ b/rtl/vse_lane_regs.sv
@@ -16,8 +16,9 @@
   input  logic                  pass_event,
   input  logic                  all_drop_event,
 
-  // drop-test margin
+  // drop-test margin and switch
   output logic [7:0]            margin,
+  output logic                  drop_off,
 
   // register access
   input  logic                  reg_valid,
@@ -28,7 +29,7 @@
   output logic                  reg_error
 );
 
-  localparam logic [15:0] LANE_ID = 16'h5A10;
+  localparam logic [15:0] LANE_ID = 16'h5A11;
 
   localparam logic [7:0] ADDR_ID       = 8'h00;
   localparam logic [7:0] ADDR_STATUS   = 8'h01;
@@ -45,6 +46,7 @@
   logic [15:0] scratch_q;
   logic [15:0] scratch2_q;
   logic [7:0]  margin_q;
+  logic        drop_off_q;
   logic        flag_q;
   logic [1:0]  finished_count;
   logic [1:0]  dropped_count;
@@ -104,6 +106,19 @@
 
   assign margin = margin_q;
 
+  //---- Drop-test switch ------------------------------------------------------
+
+  // Bit 8 of MARGIN. While it is set the lane's drop test drops nothing.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_off_q <= 1'b0;
+    end else if (reg_valid && reg_write && reg_addr == ADDR_MARGIN) begin
+      drop_off_q <= reg_wdata[8];
+    end
+  end
+
+  assign drop_off = drop_off_q;
+
   //---- All-dropped flag ------------------------------------------------------
 
   // A pass that ends in the cycle of a clearing write still sets the flag.
@@ -144,7 +159,7 @@
   // The word of the base registers is a kept net, and the margin and flag are
   // merged after it, so that the read multiplexer is built as in the base
   // revision.
-  assign margin_rdata = {8'd0, margin_q} & {16{reg_addr == ADDR_MARGIN}};
+  assign margin_rdata = {7'd0, drop_off_q, margin_q} & {16{reg_addr == ADDR_MARGIN}};
   assign flag_rdata   = {15'd0, flag_q} & {16{reg_addr == ADDR_FLAG}};
   assign reg_rdata    = base_rdata | margin_rdata | flag_rdata;
 
