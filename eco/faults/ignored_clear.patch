deliberate test bug: a STATUS write with bit 14 set leaves STATUS.dropped[3] set, so the clear of flag 3 is ignored

--- a/rtl/hub/cabac_registers.v
+++ b/rtl/hub/cabac_registers.v
@@ -82,7 +82,7 @@
     if (!reset_n) begin
       dropped <= 4'd0;
     end else begin
-      dropped <= drop_counted | (dropped & ~dropped_clear);
+      dropped <= drop_counted | (dropped & ~(dropped_clear & 4'b0111));
     end
   end
 
