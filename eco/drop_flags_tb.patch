--- a/tb/wanaka_cabac_tb.sv
+++ b/tb/wanaka_cabac_tb.sv
@@ -20,6 +20,7 @@
   localparam real SMALL_TU_BOUND = 41.1;
   localparam int PAIR_CODING_CYCLES = 160;
   localparam int COLLISION_LEAD = 2000;
+  localparam int RACE_OFFSETS = 24;
 
   localparam logic [1:0] KIND_GROUP = 2'd0;
   localparam logic [1:0] KIND_SYNTAX = 2'd2;
@@ -51,6 +52,7 @@
   localparam logic [31:0] SCRATCH_FIRST = 32'hA5C3_0F96;
   localparam logic [31:0] SCRATCH_SECOND = 32'h5A3C_F069;
   localparam logic [31:0] SCRATCH_THIRD = 32'h3C5A_96F0;
+  localparam logic [31:0] DROP_FLAG_MASK = 32'h0000_7800;
 
   // clocks and resets
   real period_ns = 1.25;
@@ -137,6 +139,7 @@
 
   // test vectors
   string test_name = "workload";
+  string next_case = "";
   string case_dir = "";
   int seed = 1;
   int record_count = 0;
@@ -197,6 +200,7 @@
   int pair_trials [4] = '{default: 0};
   int pair_gaps [4] = '{default: 0};
   int dropped_since_reset [4] = '{default: 0};
+  logic [3:0] drop_flags = 4'b0000;
 
   // output checks
   bit watching = 1'b0;
@@ -478,6 +482,7 @@
     taken_cycle[engine] = cycle;
     if (engine_drops(engine)) begin
       dropped_since_reset[engine]++;
+      drop_flags[engine] = 1'b1;
       return;
     end
     if (discarding[engine]) return;
@@ -604,7 +609,7 @@
     reg_expect(ADDR_BIST_RESULT, '1, 32'h0, "BIST_RESULT reset value");
     reg_expect(ADDR_BIST_TESTED, '1, 32'h0, "BIST_TESTED reset value");
     wait_status(32'h0000_00F0, 32'h0, "engines leave reset");
-    reg_expect(ADDR_STATUS, '1, 32'h0000_000F, "STATUS after reset");
+    reg_expect(ADDR_STATUS, '1, {17'b0, drop_flags, 11'h00F}, "STATUS after reset");
     for (int k = 0; k < 4; k++) begin
       reg_expect(ADDR_DROPPED + 8'(k), '1, 32'h0, $sformatf("DROPPED_%0d after reset", k));
       reg_expect(ADDR_ROWS + 8'(k), '1, 32'h0, $sformatf("ROWS_%0d after reset", k));
@@ -876,6 +881,7 @@
           rows_since_reset[k] = 0;
           dropped_since_reset[k] = 0;
         end
+        drop_flags = 4'b0000;
         feed_segment(next_first, next_last);
         feeding = 1'b0;
         release_reset(1, int'(records[next_first][323:322]));
@@ -1074,6 +1080,297 @@
     if (!found) fail("no two engines were seen to ask one wavefront source in the same cycle");
   endtask
 
+  // drop flags
+  task automatic check_flags(input string what);
+    reg_expect(ADDR_STATUS, DROP_FLAG_MASK, {17'b0, drop_flags, 11'b0}, what);
+  endtask
+
+  task automatic check_drop_counts(input string what);
+    for (int k = 0; k < 4; k++)
+      reg_expect(ADDR_DROPPED + 8'(k), '1, 32'(dropped_since_reset[k] % 65536), $sformatf("DROPPED_%0d %s", k, what));
+  endtask
+
+  task automatic clear_flags(input logic [3:0] which, input logic [31:0] other_bits);
+    reg_write_word(ADDR_STATUS, (other_bits & ~DROP_FLAG_MASK) | {17'b0, which, 11'b0});
+    drop_flags &= ~which;
+  endtask
+
+  // one record for each named engine, all of them disabled or isolated
+  task automatic send_drops(input logic [3:0] which);
+    for (int k = 0; k < 4; k++) begin
+      if (!which[k]) continue;
+      if (!engine_drops(k)) fail($sformatf("drop record for engine %0d, which is enabled", k));
+      engine_queue[k].push_back(IGNORED_BASE + k);
+    end
+    feeding = 1'b1;
+    wait_fed();
+  endtask
+
+  // The record goes on the bus offset clk cycles after a reg_clk edge, and the write starts on the
+  // next edge. The take cycle is returned relative to that edge.
+  task automatic timed_drop(input int engine, input int offset, input logic [7:0] address,
+                            input logic [31:0] data, output int taken);
+    longint edge_cycle;
+    logic [31:0] ignored;
+
+    feeding = 1'b0;
+    engine_queue[engine].push_back(IGNORED_BASE + engine);
+    last_engine = (engine + 3) % 4;
+    @(posedge reg_clk);
+    fork
+      begin
+        repeat (offset) @(posedge clk);
+        @(negedge clk);
+        feeding = 1'b1;
+      end
+      begin
+        reg_start(1'b1, address, data);
+        edge_cycle = cycle;
+        reg_finish(REG_WAIT_LIMIT, ignored);
+      end
+    join
+    wait_fed();
+    taken = int'(taken_cycle[engine] - edge_cycle);
+  endtask
+
+  // The ports show neither the cycle in which a drop is counted nor the one in which a STATUS
+  // write lands, so the bench finds both with a CONTROL write raced against the same record. A
+  // record decided in the cycle a write lands still sees the old enables, so the last record that
+  // an enabling CONTROL write still drops is counted in the cycle in which a STATUS write started
+  // on the same edge lands. That both writes land in the same cycle, and that a drop is counted in
+  // the cycle that decides it, are assumptions of the bench and not rules of the specification.
+  task automatic flag_collision(input int engine);
+    logic [3:0] others;
+    logic [3:0] own;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] status;
+    logic [15:0] counted;
+    int taken;
+    int enable_dropped [int];
+    int flag_seen [int];
+    int last_dropped;
+    int first_kept;
+    bit kept_flag;
+
+    own = 4'b0001 << engine;
+    others = 4'b1111 & ~own;
+
+    // CONTROL enabling the engine against its record
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      set_enable(others);
+      reg_read(ADDR_DROPPED + 8'(engine), count_before);
+      if (count_before[15:0] !== 16'(dropped_since_reset[engine] % 65536))
+        fail($sformatf("DROPPED_%0d reads %h before an enable race, expected %0d", engine, count_before,
+                       dropped_since_reset[engine]));
+      kept_flag = drop_flags[engine];
+      timed_drop(engine, offset, ADDR_CONTROL, 32'h0000_000F, taken);
+      engine_enable = 4'b1111;
+      reg_read(ADDR_DROPPED + 8'(engine), count_after);
+      counted = count_after[15:0] - count_before[15:0];
+      if (counted > 16'd1)
+        fail($sformatf("DROPPED_%0d went from %h to %h for one record", engine, count_before, count_after));
+      dropped_since_reset[engine] = int'(count_before[15:0]) + int'(counted);
+      drop_flags[engine] = kept_flag | counted[0];
+      enable_dropped[taken] = int'(counted);
+    end
+
+    last_dropped = -1000;
+    first_kept = 1000;
+    foreach (enable_dropped[position]) begin
+      if (enable_dropped[position] != 0 && position > last_dropped) last_dropped = position;
+      if (enable_dropped[position] == 0 && position < first_kept) first_kept = position;
+    end
+    if (first_kept != last_dropped + 1 || !enable_dropped.exists(first_kept) || !enable_dropped.exists(last_dropped))
+      fail($sformatf("engine %0d: %0d records raced against an enable write show no single step from dropped to kept",
+                     engine, RACE_OFFSETS));
+
+    // STATUS clearing the flag against the same record, with the engine disabled
+    set_enable(others);
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      timed_drop(engine, offset, ADDR_STATUS, {17'b0, own, 11'b0}, taken);
+      reg_read(ADDR_STATUS, status);
+      if ((status[14:11] & others) !== (drop_flags & others))
+        fail($sformatf("clear of flag %0d: STATUS reads %h, other flags expected %b", engine, status,
+                       drop_flags & others));
+      drop_flags[engine] = status[11 + engine];
+      flag_seen[taken] = int'(status[11 + engine]);
+      check_drop_counts("after a drop raced against a clear");
+    end
+
+    if (!flag_seen.exists(last_dropped))
+      fail($sformatf("no drop for engine %0d was taken in cycle %0d of a clear, so none met it", engine,
+                     last_dropped));
+    foreach (flag_seen[position]) begin
+      if (position == last_dropped && flag_seen[position] == 0)
+        fail($sformatf("a drop for engine %0d counted in the cycle its flag was cleared left the flag clear", engine));
+      if (flag_seen[position] != int'(position >= last_dropped))
+        fail($sformatf("flag %0d reads %0d after a drop taken in cycle %0d of a clear, where cycle %0d meets the clear",
+                       engine, flag_seen[position], position, last_dropped));
+    end
+    $display("DROP AND CLEAR (inferred from the ports): engine %0d, record taken %0d clk cycles after the edge that starts the clear,",
+             engine, last_dropped);
+    $display("  is counted in the cycle the clear lands and its flag is kept; one cycle earlier the clear wins");
+    set_enable(4'b1111);
+  endtask
+
+  task automatic pulse_register_reset();
+    @(posedge reg_clk);
+    reg_rst_n <= 1'b0;
+    repeat (5) @(posedge reg_clk);
+    reg_rst_n <= 1'b1;
+    repeat (8) @(posedge reg_clk);
+  endtask
+
+  task automatic pulse_switched_reset();
+    @(posedge clk);
+    pwr_sw_rst_n <= 1'b0;
+    repeat (24) @(posedge clk);
+    pwr_sw_rst_n <= 1'b1;
+    rows_since_reset[2] = 0;
+    rows_since_reset[3] = 0;
+    wait_status(32'h0000_00F0, 32'h0, "engines 2 and 3 leave the switched reset");
+  endtask
+
+  task automatic pulse_clock_reset();
+    @(posedge clk);
+    rst_n <= 1'b0;
+    repeat (40) @(posedge clk);
+    engine_enable = 4'b1111;
+    bist_done = 1'b0;
+    drop_flags = 4'b0000;
+    for (int k = 0; k < 4; k++) begin
+      rows_since_reset[k] = 0;
+      dropped_since_reset[k] = 0;
+    end
+    release_reset(1, -1);
+    repeat (48) @(posedge clk);
+  endtask
+
+  // registers other than the flags, which a STATUS write must leave alone
+  task automatic read_other_registers(output logic [31:0] values [9]);
+    logic [7:0] addresses [9] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_BIST_RESULT, ADDR_BIST_TESTED, ADDR_SCRATCH,
+                                  ADDR_DROPPED, ADDR_DROPPED + 8'd1, ADDR_DROPPED + 8'd2, ADDR_DROPPED + 8'd3};
+    for (int index = 0; index < 9; index++) begin
+      reg_read(addresses[index], values[index]);
+      if (addresses[index] == ADDR_STATUS) values[index] &= ~DROP_FLAG_MASK;
+    end
+  endtask
+
+  task automatic drop_flags_run();
+    logic [31:0] status;
+    logic [31:0] earlier [9];
+    logic [31:0] later [9];
+    logic [3:0] seen;
+    longint taken_before;
+
+    $display("drop flags after the %s case, flags %b", test_name, drop_flags);
+
+    // each engine alone sets and clears its own flag
+    clear_flags(4'b1111, 32'h0);
+    check_flags("flags after a clear of all");
+    for (int k = 0; k < 4; k++) begin
+      set_enable(4'b1111 & ~(4'b0001 << k));
+      send_drops(4'b0001 << k);
+      check_flags($sformatf("flags after a drop for engine %0d alone", k));
+      check_drop_counts($sformatf("after a drop for engine %0d", k));
+      clear_flags(4'b0001 << k, 32'h0);
+      check_flags($sformatf("flags after a clear of flag %0d", k));
+    end
+
+    // software writes back the flags it read, and one set in between is kept
+    set_enable(4'b0000);
+    send_drops(4'b0101);
+    reg_read(ADDR_STATUS, status);
+    seen = status[14:11];
+    if (seen !== drop_flags) fail($sformatf("STATUS reads %h, flags expected %b", status, drop_flags));
+    send_drops(4'b0010);
+    clear_flags(seen, 32'h0);
+    check_flags("flag 1 set between the read and the write-back of flags 0 and 2");
+    send_drops(4'b1000);
+    clear_flags(4'b0010, 32'h0);
+    check_flags("flag 3 after a clear of flag 1");
+
+    // other bits of a STATUS write change nothing, the stale enables in [3:0] included
+    send_drops(4'b0101);
+    reg_write_word(ADDR_SCRATCH, SCRATCH_SECOND);
+    read_other_registers(earlier);
+    clear_flags(4'b0000, 32'hFFFF_FFFF);
+    check_flags("flags after a STATUS write with only other bits set");
+    read_other_registers(later);
+    for (int index = 0; index < 9; index++)
+      if (later[index] !== earlier[index])
+        fail($sformatf("STATUS write with other bits set: register read %0d went from %h to %h", index,
+                       earlier[index], later[index]));
+    check_room("after a STATUS write with bits [3:0] set");
+    clear_flags(4'b0101, 32'hFFFF_FFFF);
+    check_flags("flags after a STATUS write of all ones");
+    read_other_registers(later);
+    for (int index = 0; index < 9; index++)
+      if (later[index] !== earlier[index])
+        fail($sformatf("STATUS write of all ones: register read %0d went from %h to %h", index, earlier[index],
+                       later[index]));
+
+    // register and switched resets keep the flags, the clk reset clears them
+    send_drops(4'b1111);
+    pulse_register_reset();
+    check_flags("flags after reg_rst_n");
+    check_drop_counts("after reg_rst_n");
+    pulse_switched_reset();
+    check_flags("flags after pwr_sw_rst_n");
+    check_drop_counts("after pwr_sw_rst_n");
+    pulse_clock_reset();
+    check_registers_after_reset();
+    check_flags("flags after rst_n");
+
+    // same-cycle drop and clear on every engine
+    for (int k = 0; k < 4; k++) flag_collision(k);
+    check_flags("flags after the drop and clear races");
+
+    // traffic on engines 0 and 1 with engines 2 and 3 powered down and dropping
+    test_name = "drop_flags";
+    case_dir = "eco/cases/drop_flags";
+    load_case();
+    for (int k = 0; k < 4; k++) begin
+      received[k] = 0;
+      last_words[k] = 0;
+      row_ends[k] = 0;
+      groups[k] = 0;
+      first_accept[k] = -1;
+      last_word[k] = -1;
+      row_open[k] = 1'b0;
+    end
+    power_down();
+    clear_flags(4'b1111, 32'h0);
+    taken_before = accepted_total;
+    feed_segment(0, record_count);
+    repeat (200) @(posedge clk);
+    send_switched_drops();
+    check_flags("flags 2 and 3 set by drops during traffic");
+    clear_flags(4'b1100, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL, '1, {28'b0, engine_enable}, "CONTROL after a clear with [3:0] set during traffic");
+    check_room("after a clear during traffic");
+    check_flags("flags after a clear during traffic");
+    if (accepted_total - taken_before >= record_count + 2)
+      fail("the case's records were all taken before the clear, so it was not written during traffic");
+    $display("flags cleared during traffic after %0d of %0d records, CONTROL %b", accepted_total - taken_before - 2,
+             record_count, engine_enable);
+    wait_fed();
+    power_up();
+  endtask
+
+  // drops for isolated engines 2 and 3 among the traffic of engines 0 and 1
+  task automatic send_switched_drops();
+    if (!isolated) fail("drops for engines 2 and 3 sent while they are powered");
+    engine_queue[2].push_back(IGNORED_BASE + 2);
+    engine_queue[3].push_back(IGNORED_BASE + 3);
+    watching = 1'b1;
+    do @(posedge clk);
+    while (engine_queue[2].size() != 0 || engine_queue[3].size() != 0
+           || (record_pending && records[pending_index][323:322] >= 2'd2));
+    watching = 1'b0;
+  endtask
+
   task automatic do_step(input logic [7:0] step, input int index);
     $display("step %0d at record %0d, cycle %0d", step, index, cycle);
     next_index = index + 1;
@@ -1152,7 +1449,7 @@
       reg_expect(ADDR_DROPPED + 8'(k), '1, 32'(dropped_since_reset[k] % 65536), $sformatf("DROPPED_%0d at end", k));
     end
     reg_expect(ADDR_CONTROL, '1, {28'b0, engine_enable}, "CONTROL at end");
-    reg_expect(ADDR_STATUS, '1, {21'b0, bist_done, 1'b0, isolated, 4'b0, powered}, "STATUS at end");
+    reg_expect(ADDR_STATUS, '1, {17'b0, drop_flags, bist_done, 1'b0, isolated, 4'b0, powered}, "STATUS at end");
 
     // throughput
     worst = 0.0;
@@ -1184,12 +1481,12 @@
 
     for (int k = 0; k < 4; k++)
       if (received[k] != word_count[k]) fail($sformatf("ss%0d gave %0d words, expected %0d", k, received[k], word_count[k]));
-    $display("BENCH PASS");
-    $finish;
   endtask
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_case));
+    if (next_case != "" && next_case != "drop_flags") fail({"+then names no case: ", next_case});
     void'($value$plusargs("seed=%d", seed));
     if ($value$plusargs("sram_fault=%s", sram_fault)) begin
       read_faults(sram_fault);
@@ -1216,6 +1513,12 @@
 
     run_stream();
     finish_run();
+    if (next_case == "drop_flags") begin
+      drop_flags_run();
+      finish_run();
+    end
+    $display("BENCH PASS");
+    $finish;
   end
 
 endmodule
