deliberate test bug: drops of engines 2 and 3 set each other's flag in STATUS.dropped

--- a/rtl/hub/cabac_registers.v
+++ b/rtl/hub/cabac_registers.v
@@ -82,7 +82,7 @@
     if (!reset_n) begin
       dropped <= 4'd0;
     end else begin
-      dropped <= drop_counted | (dropped & ~dropped_clear);
+      dropped <= {drop_counted[2], drop_counted[3], drop_counted[1:0]} | (dropped & ~dropped_clear);
     end
   end
 
