`timescale 1ns/1ps

// Top netlist with VDD_SW off: engines 0 and 1 code a case, engines 2 and 3 drive X
module wanaka_cabac_isolation_tb;

  localparam int RECORD_LIMIT = 1 << 16;
  localparam int WORD_LIMIT = 1 << 16;
  localparam int RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 6;
  localparam int QUIET_LIMIT = 20000;
  localparam int TAIL_CYCLES = 64;
  localparam int REG_WAIT_LIMIT = 10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ROWS_2 = 8'h0E;
  localparam logic [7:0] ADDR_ROWS_3 = 8'h0F;
  localparam logic [31:0] ID_VALUE = 32'h5743_4142;

  // The synchronized reset reaches the hub two cycles after rst_n rises.
  localparam int JUDGE_DELAY = 3;

  // clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pwr_iso_en = 1'b1;
  logic pwr_sw_rst_n = 1'b0;

  // coefficient bus
  logic coef_valid = 1'b0;
  wire coef_ready;
  logic [319:0] coef_data = '0;
  logic [1:0] coef_engine = '0;
  logic [1:0] coef_kind = '0;
  wire [3:0] coef_room;

  // substreams
  wire [3:0] ss_valid;
  logic [3:0] ss_ready = 4'b1111;
  wire [63:0] ss_data [4];
  wire [3:0] ss_last;
  wire [2:0] ss_bytes [4];

  // register port idle
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // scan off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  wanaka_cabac u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_engine  (coef_engine),
    .coef_kind    (coef_kind),
    .coef_room    (coef_room),
    .ss0_valid    (ss_valid[0]),
    .ss0_ready    (ss_ready[0]),
    .ss0_data     (ss_data[0]),
    .ss0_last     (ss_last[0]),
    .ss0_bytes    (ss_bytes[0]),
    .ss1_valid    (ss_valid[1]),
    .ss1_ready    (ss_ready[1]),
    .ss1_data     (ss_data[1]),
    .ss1_last     (ss_last[1]),
    .ss1_bytes    (ss_bytes[1]),
    .ss2_valid    (ss_valid[2]),
    .ss2_ready    (ss_ready[2]),
    .ss2_data     (ss_data[2]),
    .ss2_last     (ss_last[2]),
    .ss2_bytes    (ss_bytes[2]),
    .ss3_valid    (ss_valid[3]),
    .ss3_ready    (ss_ready[3]),
    .ss3_data     (ss_data[3]),
    .ss3_last     (ss_last[3]),
    .ss3_bytes    (ss_bytes[3]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pwr_iso_en   (pwr_iso_en),
    .pwr_sw_rst_n (pwr_sw_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  top_flop_watch u_watch ();

  // case
  string case_dir;
  logic [31:0] counts [16];
  logic [335:0] records [RECORD_LIMIT];
  logic [67:0] expected [2][WORD_LIMIT];
  int record_count;
  int word_count [2];
  int queue [2][$];
  int taken_count [2];
  int left_out;

  // run state
  int cycle;
  int judged_cycles;
  bit judging;
  bit offered;
  bit taken_next;
  int offered_engine;
  int last_engine = 1;
  int received [2];
  int quiet;
  int tail;
  bit finished;
  int passed;
  int failed;

  // findings
  int word_faults [2];
  int extra_words [2];
  int output_x_cycles;
  int flop_x_cycles;
  int switched_cycles;
  int room_cycles;
  int register_reads;
  int register_faults;
  string first_register_fault;
  string first_word_fault [2];
  string first_output_x;
  string first_flop_x;
  string first_switched;
  logic [135:0] switched_start;
  string first_room;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // vectors
  task automatic load_case();
    int handle;
    string name;
    logic [1:0] engine;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=FOLDER given");
    name = {case_dir, "/counts.hex"};
    handle = $fopen(name, "r");
    if (handle == 0) $fatal(1, "cannot open %s", name);
    $fclose(handle);
    for (int line = 0; line < 16; line++) counts[line] = '1;
    $readmemh(name, counts);
    if (counts[4] === '1) $fatal(1, "fewer than five counts in %s", name);
    record_count = counts[0];
    if (record_count == 0 || record_count > RECORD_LIMIT) $fatal(1, "record count %0d out of range", record_count);
    records[record_count - 1] = '1;
    $readmemh({case_dir, "/records.hex"}, records, 0, record_count - 1);
    if (records[record_count - 1] === '1) $fatal(1, "records.hex is shorter than counts.hex says");

    for (int k = 0; k < 2; k++) begin
      word_count[k] = counts[k + 1];
      if (word_count[k] > WORD_LIMIT) $fatal(1, "ss%0d word count %0d out of range", k, word_count[k]);
      if (word_count[k] == 0) continue;
      expected[k][word_count[k] - 1] = '1;
      $readmemh($sformatf("%s/ss%0d.hex", case_dir, k), expected[k], 0, word_count[k] - 1);
      if (expected[k][word_count[k] - 1] === '1) $fatal(1, "ss%0d.hex is shorter than counts.hex says", k);
    end

    // Records of engines 2 and 3 are left out, and a case with steps is refused.
    for (int index = 0; index < record_count; index++) begin
      if (records[index][335:328] != 8'd0) $fatal(1, "record line %0d is a step, which this bench does not run", index + 1);
      engine = records[index][323:322];
      if (engine < 2) queue[engine].push_back(index);
      else left_out++;
    end
    $display("case %s: %0d records for engines 0 and 1 (%0d left out), words %0d %0d", case_dir,
             queue[0].size() + queue[1].size(), left_out, word_count[0], word_count[1]);
  endtask

  // resets: pwr_sw_rst_n stays low and pwr_iso_en high for the whole run
  initial begin
    load_case();
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (JUDGE_DELAY) @(negedge clk);
    judging = 1'b1;
  end

  // Register reads run beside the traffic. While isolated, engines 2 and 3 read as idle 0
  // and rows 0, and the enables come out of reset as 4'b0011.
  initial begin
    logic [31:0] data;

    wait (judging);
    while (!finished) begin
      register_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
      register_read(ADDR_CONTROL, 32'h0000_000F, 32'h0000_0003);
      register_read(ADDR_STATUS, 32'h0000_010C, 32'h0000_0100);
      register_read(ADDR_ROWS_2, 32'h0000_FFFF, 32'h0000_0000);
      register_read(ADDR_ROWS_3, 32'h0000_FFFF, 32'h0000_0000);
    end
  end

  task automatic register_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    int waited;
    logic [31:0] data;

    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_WAIT_LIMIT);
    data = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1 || (data & mask) !== value) begin
      if (register_faults == 0)
        first_register_fault = $sformatf("address %h: ack %b after %0d reg_clk cycles, read %h, expected %h under mask %h",
                                         address, reg_ack, waited, data, value, mask);
      register_faults++;
    end
    register_reads++;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= REG_WAIT_LIMIT);
  endtask

  // Inputs change and outputs are read at the falling edge, away from the zero-delay
  // clock tree of the netlist.
  always @(negedge clk) begin
    cycle++;
    if (judging) begin
      judged_cycles++;
      check_unknowns();
      check_switched();
    end
    collect_words();
    drive_records();
    watch_progress();
  end

  task automatic check_unknowns();
    logic [767:0] outputs;
    int unknown;

    outputs = {coef_ready, coef_room, ss_valid, ss_last, ss_data[0], ss_data[1], ss_data[2], ss_data[3],
               ss_bytes[0], ss_bytes[1], ss_bytes[2], ss_bytes[3], reg_ack, reg_rdata, scan_out};
    if ($isunknown(outputs)) begin
      if (output_x_cycles == 0)
        first_output_x = $sformatf("cycle %0d: coef_ready %b room %b valid %b last %b reg_ack %b scan_out %b ss_data %h %h %h %h",
                                   cycle, coef_ready, coef_room, ss_valid, ss_last, reg_ack, scan_out,
                                   ss_data[0], ss_data[1], ss_data[2], ss_data[3]);
      output_x_cycles++;
    end
    if ($isunknown(u_watch.state)) begin
      if (flop_x_cycles == 0) begin
        unknown = 0;
        for (int index = 0; index < $bits(u_watch.state); index++) begin
          if ($isunknown(u_watch.state[index])) begin
            if (unknown < 4) first_flop_x = {first_flop_x, " ", u_watch.names[index]};
            unknown++;
          end
        end
        first_flop_x = $sformatf("cycle %0d: %0d flops X:%s%s", cycle, unknown, first_flop_x, unknown > 4 ? " ..." : "");
      end
      flop_x_cycles++;
    end
  endtask

  // The data, last and bytes registers of ss2 and ss3 have no reset and load only with a
  // word, so they must keep their first value while valid stays low.
  task automatic check_switched();
    logic [135:0] held;

    held = {ss_last[3:2], ss_data[2], ss_data[3], ss_bytes[2], ss_bytes[3]};
    if (judged_cycles == 1) switched_start = held;
    if (ss_valid[3:2] !== 2'b00 || held !== switched_start) begin
      if (switched_cycles == 0)
        first_switched = $sformatf("cycle %0d: ss2 %b/%b/%h/%b ss3 %b/%b/%h/%b", cycle, ss_valid[2], ss_last[2],
                                   ss_data[2], ss_bytes[2], ss_valid[3], ss_last[3], ss_data[3], ss_bytes[3]);
      switched_cycles++;
    end
    if (coef_room[3:2] !== 2'b00) begin
      if (room_cycles == 0) first_room = $sformatf("cycle %0d: coef_room %b", cycle, coef_room);
      room_cycles++;
    end
  endtask

  // ss0 and ss1 against the case; the ready of every substream stays high
  task automatic collect_words();
    logic [67:0] word;
    logic [67:0] want;

    if (!judging) return;
    for (int k = 0; k < 2; k++) begin
      if (ss_valid[k] !== 1'b1) continue;
      word = {ss_last[k], ss_bytes[k], ss_data[k]};
      quiet = 0;
      if (received[k] >= word_count[k]) begin
        extra_words[k]++;
        continue;
      end
      want = expected[k][received[k]];
      if (word !== want) begin
        if (word_faults[k] == 0)
          first_word_fault[k] = $sformatf("word %0d: expected %h, got %h", received[k], want, word);
        word_faults[k]++;
      end
      received[k]++;
    end
  endtask

  // Records go out in file order per engine, taking turns between the engines whose
  // coef_room bit is high, and a record stays on the bus until it is taken.
  task automatic drive_records();
    int engine;

    if (offered && taken_next) begin
      offered = 1'b0;
      coef_valid = 1'b0;
      taken_count[offered_engine]++;
      quiet = 0;
    end
    if (!offered && judging) begin
      for (int step = 1; step <= 2; step++) begin
        engine = (last_engine + step) % 2;
        if (queue[engine].size() != 0 && coef_room[engine] === 1'b1) begin
          offer(queue[engine].pop_front(), engine);
          break;
        end
      end
    end
    taken_next = coef_valid && coef_ready === 1'b1;
  endtask

  task automatic offer(input int index, input int engine);
    offered = 1'b1;
    offered_engine = engine;
    last_engine = engine;
    coef_valid = 1'b1;
    coef_data = records[index][319:0];
    coef_engine = records[index][323:322];
    coef_kind = records[index][321:320];
  endtask

  task automatic watch_progress();
    bit done;

    if (!judging) return;
    done = !offered && queue[0].size() == 0 && queue[1].size() == 0
           && received[0] >= word_count[0] && received[1] >= word_count[1];
    if (done) tail++;
    else quiet++;
    if (tail > TAIL_CYCLES || quiet > QUIET_LIMIT) finish();
  endtask

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("check %s: %s%s", name, ok ? "PASS" : "FAIL", detail.len() ? {" ", detail} : "");
  endtask

  task automatic finish();
    int sent;

    finished = 1'b1;
    sent = taken_count[0] + taken_count[1];
    report("records", queue[0].size() == 0 && queue[1].size() == 0 && !offered,
           $sformatf("%0d taken for engines 0 and 1 in %0d cycles%s", sent, cycle,
                     quiet > QUIET_LIMIT ? $sformatf(", stopped after %0d quiet cycles", quiet) : ""));
    for (int k = 0; k < 2; k++)
      report($sformatf("ss%0d", k), word_faults[k] == 0 && extra_words[k] == 0 && received[k] == word_count[k],
             $sformatf("%0d of %0d words, %0d differ, %0d extra %s", received[k], word_count[k], word_faults[k],
                       extra_words[k], first_word_fault[k]));
    report("register reads", register_reads != 0 && register_faults == 0,
           $sformatf("%0d reads, %0d wrong %s", register_reads, register_faults, first_register_fault));
    report("switched outputs still", switched_cycles == 0,
           $sformatf("%0d bad cycles %s", switched_cycles, first_switched));
    report("switched room low", room_cycles == 0, $sformatf("%0d bad cycles %s", room_cycles, first_room));
    report("outputs known", output_x_cycles == 0,
           $sformatf("%0d of %0d cycles with X %s", output_x_cycles, judged_cycles, first_output_x));
    report("flops known", flop_x_cycles == 0,
           $sformatf("%0d flops, %0d of %0d cycles with X %s", $bits(u_watch.state), flop_x_cycles, judged_cycles,
                     first_flop_x));
    $display("bench: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("isolation bench failed");
    $finish;
  endtask

endmodule
