--- a/rtl/hub/cabac_distributor.v
+++ b/rtl/hub/cabac_distributor.v
@@ -22,7 +22,8 @@
   output wire [511:0] grp_data,
   input  wire [3:0]   grp_room,
 
-  output wire [63:0]  dropped_count
+  output wire [63:0]  dropped_count,
+  output wire [3:0]   drop_counted
 );
 
   // input register, head and spare
@@ -176,6 +177,7 @@
       assign grp_valid[engine] = serializer_valid;
       assign grp_data[128*engine+127:128*engine] = record[127:0];
       assign dropped_count[16*engine+15:16*engine] = dropped;
+      assign drop_counted[engine] = reset_n & head_drop & (head_engine == engine);
     end
   endgenerate
 
--- a/rtl/hub/cabac_registers.v
+++ b/rtl/hub/cabac_registers.v
@@ -22,6 +22,7 @@
   input  wire [11:0] bist_fail,
   input  wire [11:0] bist_tested,
   input  wire [63:0] dropped_count,
+  input  wire [3:0]  drop_counted,
   input  wire [63:0] engine_rows
 );
 
@@ -45,6 +46,7 @@
   reg [31:0] scratch;
   reg [31:0] read_data;
   reg [31:0] read_value;
+  reg [3:0]  dropped;
 
   wire write = access_valid & access_write;
 
@@ -72,12 +74,24 @@
     end
   end
 
+  // Sticky drop flags, write one to clear in STATUS. A drop in the cycle of its clear wins, so
+  // no counted drop goes unflagged.
+  wire [3:0] dropped_clear = {4{write & (access_addr == ADDR_STATUS)}} & access_wdata[14:11];
+
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      dropped <= 4'd0;
+    end else begin
+      dropped <= drop_counted | (dropped & ~dropped_clear);
+    end
+  end
+
   // read decode
   always @(*) begin
     case (access_addr)
       ADDR_ID:          read_value = 32'h5743_4142;
       ADDR_CONTROL:     read_value = {28'd0, enable};
-      ADDR_STATUS:      read_value = {21'd0, bist_done, bist_busy, switched_isolated, engine_in_reset, engine_idle};
+      ADDR_STATUS:      read_value = {17'd0, dropped, bist_done, bist_busy, switched_isolated, engine_in_reset, engine_idle};
       ADDR_BIST_RESULT: read_value = {20'd0, bist_fail};
       ADDR_BIST_TESTED: read_value = {20'd0, bist_tested};
       ADDR_DROPPED_0:   read_value = {16'd0, dropped_count[15:0]};
--- a/rtl/wanaka_cabac.v
+++ b/rtl/wanaka_cabac.v
@@ -132,6 +132,7 @@
   wire [11:0]  bist_result;
   wire [11:0]  bist_tested;
   wire [63:0]  dropped_count;
+  wire [3:0]   drop_counted;
   wire [SWITCHED_WIDTH-1:0] switched_outputs;
   wire [SWITCHED_WIDTH-1:0] clamped_outputs;
 
@@ -417,7 +418,8 @@
     .grp_ready       (engine_grp_ready),
     .grp_data        (grp_data),
     .grp_room        (engine_grp_room),
-    .dropped_count   (dropped_count)
+    .dropped_count   (dropped_count),
+    .drop_counted    (drop_counted)
   );
 
   // substreams
@@ -534,6 +536,7 @@
     .bist_fail         (bist_result),
     .bist_tested       (bist_tested),
     .dropped_count     (dropped_count),
+    .drop_counted      (drop_counted),
     .engine_rows       (engine_rows)
   );
 
