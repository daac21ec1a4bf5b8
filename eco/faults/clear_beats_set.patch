deliberate test bug: a clear wins over a drop for the same engine in the same cycle, so that drop is left unflagged

--- a/rtl/hub/cabac_registers.v
+++ b/rtl/hub/cabac_registers.v
@@ -82,7 +82,7 @@
     if (!reset_n) begin
       dropped <= 4'd0;
     end else begin
-      dropped <= drop_counted | (dropped & ~dropped_clear);
+      dropped <= (drop_counted | dropped) & ~dropped_clear;
     end
   end
 
