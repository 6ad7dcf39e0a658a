diff -ruN a/rtl/vse_cluster_regs.sv b/rtl/vse_cluster_regs.sv
--- a/rtl/vse_cluster_regs.sv
+++ b/rtl/vse_cluster_regs.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0]  ADDR_SETS    = 8'h02;
   localparam logic [7:0]  ADDR_SCRATCH = 8'h03;
   localparam logic [7:0]  ADDR_INSERTS = 8'h04;
-  localparam logic [15:0] BLOCK_ID     = 16'h5A02;
+  localparam logic [15:0] BLOCK_ID     = 16'h5A03;
 
   //---- Counters ----
   // Counts of a search stay readable after its results until the first
diff -ruN a/rtl/vse_lane_regs.sv b/rtl/vse_lane_regs.sv
--- a/rtl/vse_lane_regs.sv
+++ b/rtl/vse_lane_regs.sv
@@ -29,7 +29,7 @@
   output logic                  reg_error
 );
 
-  localparam logic [15:0] LANE_ID = 16'h5A11;
+  localparam logic [15:0] LANE_ID = 16'h5A12;
 
   localparam logic [7:0] ADDR_ID       = 8'h00;
   localparam logic [7:0] ADDR_STATUS   = 8'h01;
@@ -47,6 +47,7 @@
   logic [15:0] scratch2_q;
   logic [7:0]  margin_q;
   logic        drop_off_q;
+  logic [1:0]  drop_off_delay;
   logic        flag_q;
   logic [1:0]  finished_count;
   logic [1:0]  dropped_count;
@@ -117,7 +118,19 @@
     end
   end
 
-  assign drop_off = drop_off_q;
+  // A test takes its margin two cycles before its drop is registered, so a
+  // clearing write holds the drop test off for two more cycles. The tests
+  // still in flight then never drop against a margin held while the switch
+  // was set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_off_delay <= 2'b00;
+    end else begin
+      drop_off_delay <= {drop_off_delay[0], drop_off_q};
+    end
+  end
+
+  assign drop_off = drop_off_q | drop_off_delay[0] | drop_off_delay[1];
 
   //---- All-dropped flag ------------------------------------------------------
 
