deliberate test bug: a drop for engine 2 no longer sets STATUS.dropped[2], so that drop is counted but never flagged

--- a/rtl/hub/cabac_registers.v
+++ b/rtl/hub/cabac_registers.v
@@ -82,7 +82,7 @@
     if (!reset_n) begin
       dropped <= 4'd0;
     end else begin
-      dropped <= drop_counted | (dropped & ~dropped_clear);
+      dropped <= (drop_counted & 4'b1011) | (dropped & ~dropped_clear);
     end
   end
 
