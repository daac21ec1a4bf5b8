deliberate test bug: rst_n leaves STATUS.dropped[1] as it was, so a flag set before the reset stays set

--- a/rtl/hub/cabac_registers.v
+++ b/rtl/hub/cabac_registers.v
@@ -80,7 +80,7 @@
 
   always @(posedge clk) begin
     if (!reset_n) begin
-      dropped <= 4'd0;
+      dropped <= dropped & 4'b0010;
     end else begin
       dropped <= drop_counted | (dropped & ~dropped_clear);
     end
