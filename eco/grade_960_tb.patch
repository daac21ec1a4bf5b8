--- a/tb/wanaka_cabac_tb.sv
+++ b/tb/wanaka_cabac_tb.sv
@@ -1106,25 +1106,42 @@
     wait_fed();
   endtask
 
-  // The record goes on the bus offset clk cycles after a reg_clk edge, and the write starts on the
-  // next edge. The take cycle is returned relative to that edge.
+  // Time of the latest clk edge, and the clk edges between the first race's starting reg_clk edge
+  // and the edge at which the block samples that race's request
+  realtime clk_rise_time = 0.0;
+  int race_span = -1;
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  // The write starts on the reg_clk edge after the one that begins the race, and the block samples
+  // it on the edge after that. The take cycle is returned relative to that sampling edge, and the
+  // record goes on the bus offset clk cycles after the race begins. Where the clk period does not
+  // divide reg_clk's (960 MHz), a reg_clk period holds nine clk edges or ten by where it starts in
+  // the clk cycle, so the record is moved by the difference from the first race's span, and every
+  // race then meets the write at the same distance for the same offset.
   task automatic timed_drop(input int engine, input int offset, input logic [7:0] address,
                             input logic [31:0] data, output int taken);
     longint edge_cycle;
     logic [31:0] ignored;
+    int span;
+    int wait_cycles;
 
     feeding = 1'b0;
     engine_queue[engine].push_back(IGNORED_BASE + engine);
     last_engine = (engine + 3) % 4;
     @(posedge reg_clk);
+    span = int'($floor(($realtime - clk_rise_time + 20.0) / period_ns));
+    if (race_span < 0) race_span = span;
+    wait_cycles = offset + span - race_span;
+    if (wait_cycles < 0) wait_cycles = 0;
     fork
       begin
-        repeat (offset) @(posedge clk);
+        repeat (wait_cycles) @(posedge clk);
         @(negedge clk);
         feeding = 1'b1;
       end
       begin
         reg_start(1'b1, address, data);
+        @(posedge reg_clk);
         edge_cycle = cycle;
         reg_finish(REG_WAIT_LIMIT, ignored);
       end
@@ -1208,7 +1225,7 @@
         fail($sformatf("flag %0d reads %0d after a drop taken in cycle %0d of a clear, where cycle %0d meets the clear",
                        engine, flag_seen[position], position, last_dropped));
     end
-    $display("DROP AND CLEAR (inferred from the ports): engine %0d, record taken %0d clk cycles after the edge that starts the clear,",
+    $display("DROP AND CLEAR (inferred from the ports): engine %0d, record taken %0d clk cycles after the edge that samples the clear,",
              engine, last_dropped);
     $display("  is counted in the cycle the clear lands and its flag is kept; one cycle earlier the clear wins");
     set_enable(4'b1111);
