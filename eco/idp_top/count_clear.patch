diff --git a/rtl/top/idp_regs.sv b/rtl/top/idp_regs.sv
index a29916b..1fb2d65 100644
--- a/rtl/top/idp_regs.sv
+++ b/rtl/top/idp_regs.sv
@@ -48,7 +48,7 @@ module idp_regs (
   localparam logic [9:0] ADDR_BIST_FAIL_TOP  = 10'h012;
   localparam logic [9:0] ADDR_BIST_FAIL_PART = 10'h013;
 
-  localparam logic [31:0] ID_VALUE = 32'h1D90_0001;
+  localparam logic [31:0] ID_VALUE = 32'h1D90_0002;
 
   logic        req_sync;
   logic        access_pending;
@@ -56,6 +56,8 @@ module idp_regs (
   logic        write_strobe;
   logic        config_write;
   logic        count_clear;
+  logic [3:0]  clear_select;
+  logic [3:0]  counter_clear;
   logic        bist_request;
   logic        bist_refused;
   logic        config_clk;
@@ -82,6 +84,10 @@ module idp_regs (
   assign count_clear  = write_strobe && req_addr == ADDR_COUNT_CLEAR;
   assign bist_request = req_write && req_addr == ADDR_BIST_CTRL && req_wdata[0];
 
+  // A COUNT_CLEAR with no counter selected clears all four, as the first revision did.
+  assign clear_select  = req_wdata[3:0] == 4'd0 ? 4'hF : req_wdata[3:0];
+  assign counter_clear = count_clear ? clear_select : 4'd0;
+
   // The ID stream is held off from the cycle a start is seen, so no beat is
   // accepted in the cycle the start is judged against STATUS.idle.
   assign bist_quiesce = (request_new || access_pending) && bist_request;
@@ -163,19 +169,31 @@ module idp_regs (
   // COUNTERS
   // A clear in the cycle of an increment wins.
   always_ff @(posedge clk) begin
-    if (!rst_n || count_clear) begin
-      ids_in      <= '0;
+    if (!rst_n || counter_clear[0])
+      ids_in <= '0;
+    else if (count_beat)
+      ids_in <= ids_in + 32'd4;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || counter_clear[1])
       batches_out <= '0;
-      duplicates  <= '0;
-      collisions  <= '0;
-    end else begin
-      if (count_beat)
-        ids_in <= ids_in + 32'd4;
-      if (count_batch)
-        batches_out <= batches_out + 32'd1;
+    else if (count_batch)
+      batches_out <= batches_out + 32'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || counter_clear[2])
+      duplicates <= '0;
+    else
       duplicates <= duplicates + {29'd0, count_duplicates};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || counter_clear[3])
+      collisions <= '0;
+    else
       collisions <= collisions + {29'd0, count_collisions};
-    end
   end
 
   // BIST START
