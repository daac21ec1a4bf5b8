`timescale 1ns/1ps

module wanaka_cabac_tb;

  localparam int RECORD_LIMIT = 1 << 16;
  localparam int WORD_LIMIT = 1 << 16;
  localparam int QUIET_LIMIT = 40000;
  localparam int REG_WAIT_LIMIT = 10;
  localparam int REG_RESET_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 400;
  localparam int RESET_ASSERT_EDGES = 6;
  localparam int RESET_RELEASE_EDGES = 2;
  localparam int SWITCHED_RELEASE_EDGES = 16;
  localparam int ISOLATION_HOLD_CYCLES = 22;
  localparam int RELEASE_TAKE_LIMIT = 24;
  localparam int BIST_RESTART_CYCLES = 2000;
  localparam int BIST_CYCLE_LIMIT = 4800;
  localparam int READY_LOW_LIMIT = 3;
  localparam int HOLD_CYCLES = 6000;
  localparam real SMALL_TU_BOUND = 41.1;
  localparam int PAIR_CODING_CYCLES = 160;
  localparam int COLLISION_LEAD = 2000;

  localparam logic [1:0] KIND_GROUP = 2'd0;
  localparam logic [1:0] KIND_SYNTAX = 2'd2;
  localparam logic [1:0] KIND_CONTROL = 2'd3;
  localparam logic [3:0] OP_ROW_START = 4'd2;
  localparam logic [3:0] OP_ROW_END = 4'd4;
  localparam int IGNORED_BASE = 2 * RECORD_LIMIT - 4;

  localparam logic [7:0] STEP_DISABLE_HIGH = 8'd1;
  localparam logic [7:0] STEP_ENABLE_ALL = 8'd2;
  localparam logic [7:0] STEP_POWER_DOWN = 8'd3;
  localparam logic [7:0] STEP_BIST_SWITCHED_OFF = 8'd4;
  localparam logic [7:0] STEP_CLOCK_RESET = 8'd5;
  localparam logic [7:0] STEP_POWER_UP = 8'd6;
  localparam logic [7:0] STEP_REGISTER_RESET = 8'd7;
  localparam logic [7:0] STEP_SWITCHED_RESET = 8'd8;
  localparam logic [7:0] STEP_IDLE_PAIR = 8'd9;

  localparam logic [3:0] OP_SLICE_START = 4'd1;
  localparam logic [3:0] OP_CTU_END = 4'd3;
  localparam int CTU_IGNORED_VARIANTS = 24;
  localparam int CTU_IGNORED_BASE = IGNORED_BASE - 4 * CTU_IGNORED_VARIANTS;
  localparam int IDLE_AFTER_TAKE_LIMIT = 16;
  localparam int IDLE_FALL_CYCLES = 3;
  localparam int HELD_STATUS_READS = 3;
  localparam int SWITCHED_LOW_CYCLES = 12;
  localparam int SWITCHED_TAKE_FIRST = -1;
  localparam int PAIR_FIRST_TAKE = -14;
  localparam int PAIR_READ_EDGES = 4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h03;
  localparam logic [7:0] ADDR_BIST_TESTED = 8'h04;
  localparam logic [7:0] ADDR_DROPPED = 8'h08;
  localparam logic [7:0] ADDR_ROWS = 8'h0C;
  localparam logic [7:0] ADDR_SCRATCH = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5743_4142;
  localparam logic [31:0] BIST_START = 32'h0000_0100;
  localparam logic [31:0] SCRATCH_FIRST = 32'hA5C3_0F96;
  localparam logic [31:0] SCRATCH_SECOND = 32'h5A3C_F069;
  localparam logic [31:0] SCRATCH_THIRD = 32'h3C5A_96F0;

  // clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pwr_iso_en = 1'b0;
  logic pwr_sw_rst_n = 1'b1;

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

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  wanaka_cabac dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .coef_engine(coef_engine),
    .coef_kind(coef_kind),
    .coef_room(coef_room),
    .ss0_valid(ss_valid[0]),
    .ss0_ready(ss_ready[0]),
    .ss0_data(ss_data[0]),
    .ss0_last(ss_last[0]),
    .ss0_bytes(ss_bytes[0]),
    .ss1_valid(ss_valid[1]),
    .ss1_ready(ss_ready[1]),
    .ss1_data(ss_data[1]),
    .ss1_last(ss_last[1]),
    .ss1_bytes(ss_bytes[1]),
    .ss2_valid(ss_valid[2]),
    .ss2_ready(ss_ready[2]),
    .ss2_data(ss_data[2]),
    .ss2_last(ss_last[2]),
    .ss2_bytes(ss_bytes[2]),
    .ss3_valid(ss_valid[3]),
    .ss3_ready(ss_ready[3]),
    .ss3_data(ss_data[3]),
    .ss3_last(ss_last[3]),
    .ss3_bytes(ss_bytes[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pwr_iso_en(pwr_iso_en),
    .pwr_sw_rst_n(pwr_sw_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test vectors
  string test_name = "workload";
  string case_dir = "";
  int seed = 1;
  int record_count = 0;
  int word_count [4] = '{default: 0};
  int group_count [4] = '{default: 0};
  bit group_count_given = 1'b0;
  logic [335:0] records [2 * RECORD_LIMIT];
  logic [67:0] expected [4 * WORD_LIMIT];
  logic [31:0] counts [16];

  // scenario
  bit random_gaps = 1'b0;
  bit random_stalls = 1'b0;
  int stall_percent = 30;
  int held_stream = -1;
  bit hold_active = 1'b0;
  bit bist_running = 1'b0;
  bit bist_done = 1'b0;
  bit initial_reset_done = 1'b0;
  string sram_fault = "";
  logic [11:0] fault_mask = '0;
  bit hold_last_word = 1'b0;
  logic [3:0] hold_last = 4'b0000;
  logic [1:0] ctu_ops = 2'b00;
  string ctu_ops_case = "";
  bit status_watch = 1'b0;
  bit switched_takes = 1'b0;

  // record driver
  int next_index = 0;
  int engine_queue [4][$];
  bit feeding = 1'b0;
  bit flush_driver = 1'b0;
  bit record_pending = 1'b0;
  int pending_index = 0;
  int release_request = 0;
  int forced_engine = -1;
  longint release_cycle = -1;
  int last_engine = 3;
  logic [3:0] engine_enable = 4'b1111;
  bit isolated = 1'b0;
  logic [3:0] discarding = 4'b0000;

  // counts kept by the bench
  longint cycle = 0;
  longint accepted_total = 0;
  longint words_total = 0;
  longint first_accept [4] = '{default: -1};
  longint last_word [4] = '{default: -1};
  int groups [4] = '{default: 0};
  int row_ends [4] = '{default: 0};
  int last_words [4] = '{default: 0};
  int received [4] = '{default: 0};
  int discarded [4] = '{default: 0};
  int rows_since_reset [4] = '{default: 0};
  longint taken_cycle [4] = '{default: -1};
  int start_row [4][$];
  int start_source [4][$];
  bit start_from_save [4][$];
  longint start_taken [4][$];
  longint row_first_word [4][$];
  longint row_last_word [4][$];
  bit row_open [4] = '{default: 1'b0};
  int pair_trials [4] = '{default: 0};
  int pair_gaps [4] = '{default: 0};
  int dropped_since_reset [4] = '{default: 0};

  // output checks
  bit watching = 1'b0;
  int quiet = 0;
  longint seen_accepted = 0;
  longint seen_words = 0;
  bit reset_seen = 1'b0;
  bit outputs_judged = 1'b0;
  int reset_edges = 0;
  int release_edges = 1000;
  int switched_low_edges = 0;
  int switched_release_edges = 1000;
  int isolation_edges = 0;
  int settle_edges = 0;
  int ready_low_cycles = 0;
  logic [3:0] held_valid = 4'b0000;
  logic [67:0] held_word [4] = '{default: '0};

  // idle evidence from the ports
  longint row_end_cycle [4] = '{default: -1};
  bit start_save_read [4][$];
  int saves_waiting [4][$];
  bit save_claimed [int];
  longint claims_total = 0;
  int ctus_fed [4] = '{default: 0};
  int ctu_row [4] = '{default: 0};
  int ctu_ops_rows = 0;
  bit watch_window = 1'b0;
  bit watch_busy = 1'b0;
  int probe_first [4] = '{default: 0};
  int probe_length = 0;
  int probe_words = 0;
  int probe_left [4] = '{default: 0};
  string probe_what = "";
  bit switched_takes_done = 1'b0;
  int owed_reads = 0;
  int saving_reads = 0;
  int held_last_steps = 0;

  task automatic fail(input string message);
    $display("%0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic string stream_state();
    string text = "";
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" ss%0d %0d/%0d", k, received[k], word_count[k])};
      text = {text, $sformatf(" queue%0d %0d", k, engine_queue[k].size())};
    end
    return {text, $sformatf(" room %b ready %b pending %0d", coef_room, coef_ready, record_pending)};
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // absolute watchdog
  initial begin
    realtime limit_ns;
    wait (record_count > 0);
    limit_ns = (400.0 * record_count + 600000.0) * period_ns;
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns,%s", limit_ns, stream_state()));
  end

  // vectors
  task automatic open_check(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) fail({"cannot open ", name});
    $fclose(handle);
  endtask

  task automatic load_case();
    string name;

    name = {case_dir, "/counts.hex"};
    open_check(name);
    for (int line = 0; line < 16; line++) counts[line] = '1;
    $readmemh(name, counts);
    if (counts[0] == '1 || counts[4] == '1) fail({"fewer than five counts in ", name});
    record_count = counts[0];
    if (record_count == 0 || record_count > RECORD_LIMIT) fail($sformatf("record count %0d out of range", record_count));
    group_count_given = counts[8] != '1;
    for (int k = 0; k < 4; k++) group_count[k] = counts[5 + k];

    name = {case_dir, "/records.hex"};
    open_check(name);
    records[record_count - 1] = '1;
    $readmemh(name, records, 0, record_count - 1);
    if (records[record_count - 1] === '1) fail({"records.hex shorter than counts.hex says in ", case_dir});

    for (int k = 0; k < 4; k++) begin
      word_count[k] = counts[k + 1];
      if (word_count[k] > WORD_LIMIT) fail($sformatf("ss%0d word count %0d out of range", k, word_count[k]));
      if (word_count[k] == 0) continue;
      name = $sformatf("%s/ss%0d.hex", case_dir, k);
      open_check(name);
      expected[k * WORD_LIMIT + word_count[k] - 1] = '1;
      $readmemh(name, expected, k * WORD_LIMIT, k * WORD_LIMIT + word_count[k] - 1);
      if (expected[k * WORD_LIMIT + word_count[k] - 1] === '1) fail({name, " shorter than counts.hex says"});
    end
    $display("case %s: %0d records, words %0d %0d %0d %0d", test_name, record_count,
             word_count[0], word_count[1], word_count[2], word_count[3]);
  endtask

  // one clk cycle of bench work
  always @(posedge clk) begin
    cycle++;
    check_reset_outputs();
    collect_words();
    drive_records();
    drive_ready();
    watch_progress();
  end

  task automatic check_reset_outputs();
    bit window;

    // saves do not survive the reset of their engine
    for (int k = 0; k < 4; k++)
      if (!rst_n || (k >= 2 && !pwr_sw_rst_n)) saves_waiting[k].delete();

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      reset_seen = 1'b1;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000) release_edges++;
    end

    if (!pwr_sw_rst_n) begin
      switched_low_edges++;
      switched_release_edges = 0;
    end else begin
      switched_low_edges = 0;
      if (switched_release_edges < 1000) switched_release_edges++;
    end

    if (pwr_iso_en) isolation_edges++;
    else isolation_edges = 0;

    if (!rst_n || !pwr_sw_rst_n || pwr_iso_en !== isolated) settle_edges = 0;
    else if (settle_edges < 1000) settle_edges++;

    if (!reset_seen) return;
    if (!rst_n && reset_edges > RESET_ASSERT_EDGES) outputs_judged = 1'b1;

    // clk reset with its synchronizer
    window = (!rst_n && reset_edges > RESET_ASSERT_EDGES) || (rst_n && release_edges <= RESET_RELEASE_EDGES);
    if (window && (coef_ready !== 1'b0 || coef_room !== 4'b0000 || ss_valid !== 4'b0000))
      fail($sformatf("coef_ready %b, coef_room %b or substream valid %b high in clk reset", coef_ready, coef_room,
                     ss_valid));
    if (rst_n && release_edges > RESET_RELEASE_EDGES + 4 && $isunknown({coef_ready, coef_room, ss_valid}))
      fail($sformatf("unknown handshake after reset: coef_ready %b room %b valid %b", coef_ready, coef_room, ss_valid));

    // switched engines in reset or isolated
    if ((switched_low_edges > RESET_ASSERT_EDGES || (pwr_sw_rst_n && switched_release_edges <= RESET_RELEASE_EDGES))
        && ss_valid[3:2] !== 2'b00)
      fail($sformatf("ss2/ss3 valid %b high while engines 2 and 3 are in reset", ss_valid[3:2]));
    if (isolation_edges > RESET_ASSERT_EDGES && ss_valid[3:2] !== 2'b00)
      fail($sformatf("ss2/ss3 valid %b high while isolated", ss_valid[3:2]));
    if ((switched_low_edges > RESET_ASSERT_EDGES || isolation_edges > RESET_ASSERT_EDGES
         || (pwr_sw_rst_n && switched_release_edges <= SWITCHED_RELEASE_EDGES)
         || (rst_n && release_edges <= SWITCHED_RELEASE_EDGES)) && coef_room[3:2] !== 2'b00)
      fail($sformatf("coef_room %b while engines 2 and 3 are in reset or isolated", coef_room));
    if (!isolated && engine_enable[3:2] != 2'b00 && coef_ready !== 1'b0
        && (switched_low_edges > RESET_ASSERT_EDGES || (pwr_sw_rst_n && switched_release_edges <= SWITCHED_RELEASE_EDGES)
            || (rst_n && release_edges <= SWITCHED_RELEASE_EDGES)))
      fail("coef_ready high while an enabled switched engine is in reset");

    // bus stalls outside resets and BIST
    if (coef_ready === 1'b1 || !rst_n || release_edges < 40 || !pwr_sw_rst_n || switched_release_edges < 40
        || bist_running || (record_pending && engine_drops(int'(records[pending_index][323:322]))))
      ready_low_cycles = 0;
    else
      ready_low_cycles++;
    if (ready_low_cycles > READY_LOW_LIMIT)
      fail($sformatf("coef_ready low for %0d cycles in a row", ready_low_cycles));
  endtask

  // Outputs before the first reset has acted are not judged.
  task automatic collect_words();
    logic [67:0] word;

    if (!outputs_judged) return;
    for (int k = 0; k < 4; k++) begin
      word = {ss_last[k], ss_bytes[k], ss_data[k]};
      if (settle_edges > 8 && held_valid[k] && (ss_valid[k] !== 1'b1 || word !== held_word[k]))
        fail($sformatf("ss%0d withdrew or changed word %0d before it was taken: %h then %b/%h", k,
                       received[k], held_word[k], ss_valid[k], word));
      if (ss_valid[k] === 1'b1 && ss_ready[k]) take_word(k, word);
      held_valid[k] = ss_valid[k] === 1'b1 && !ss_ready[k];
      held_word[k] = word;
    end
  endtask

  task automatic take_word(input int k, input logic [67:0] word);
    logic [67:0] want;

    words_total++;
    if (discarding[k] && probe_left[k] != 0) begin
      check_probe_word(k, word);
      return;
    end
    if (discarding[k]) begin
      discarded[k]++;
      return;
    end
    if (received[k] >= word_count[k])
      fail($sformatf("ss%0d extra word %0d: last %b bytes %0d data %h", k, received[k], word[67], word[66:64], word[63:0]));
    want = expected[k * WORD_LIMIT + received[k]];
    if (word !== want)
      fail($sformatf("ss%0d word %0d: expected last %b bytes %0d data %h, got last %b bytes %0d data %h", k,
                     received[k], want[67], want[66:64], want[63:0], word[67], word[66:64], word[63:0]));
    received[k]++;
    last_word[k] = cycle;
    if (!row_open[k]) row_first_word[k].push_back(cycle);
    row_open[k] = !word[67];
    if (word[67]) begin
      last_words[k]++;
      row_last_word[k].push_back(cycle);
      note_save_written(k);
    end
  endtask

  // A probe row's words are the case's first row on ss0.
  task automatic check_probe_word(input int k, input logic [67:0] word);
    logic [67:0] want;
    int position;

    position = probe_words - probe_left[k];
    want = expected[position];
    if (word !== want)
      fail($sformatf("ss%0d probe row word %0d %s: expected last %b bytes %0d data %h, got last %b bytes %0d data %h",
                     k, position, probe_what, want[67], want[66:64], want[63:0], word[67], word[66:64], word[63:0]));
    probe_left[k]--;
  endtask

  // The engine writes a row's save before it codes past the row's second CTU_END. Once the row's
  // last word is out, the save is therefore known to wait until its reader's ROW_START is taken.
  task automatic note_save_written(input int k);
    int position;
    int row;

    position = row_last_word[k].size() - 1;
    if (position >= start_save_read[k].size() || !start_save_read[k][position]) return;
    row = start_row[k][position];
    if (save_claimed.exists(k * 4096 + row)) save_claimed.delete(k * 4096 + row);
    else saves_waiting[k].push_back(row);
  endtask

  task automatic note_save_claimed(input int source, input int row);
    int found [$];

    claims_total++;
    found = saves_waiting[source].find_first_index(x) with (x == row);
    if (found.size() != 0) saves_waiting[source].delete(found[0]);
    else save_claimed[source * 4096 + row] = 1'b1;
  endtask

  // record driver under the room rule
  task automatic drive_records();
    int engine;

    if (coef_valid && coef_ready === 1'b1) begin
      if (release_cycle >= 0) begin
        $display("first record after the reset taken %0d cycles after release", cycle - release_cycle);
        if (cycle - release_cycle > RELEASE_TAKE_LIMIT)
          fail($sformatf("first record after a reset taken %0d cycles after release", cycle - release_cycle));
        release_cycle = -1;
      end
      note_accept(pending_index);
      record_pending = 1'b0;
      coef_valid <= 1'b0;
    end

    if (flush_driver) begin
      for (int k = 0; k < 4; k++) engine_queue[k].delete();
      flush_driver = 1'b0;
    end

    // reset release with a record offered
    if (release_request != 0) begin
      if (release_request == 1) rst_n <= 1'b1;
      else pwr_sw_rst_n <= 1'b1;
      release_request = 0;
      if (!record_pending && forced_engine >= 0 && engine_queue[forced_engine].size() != 0) begin
        offer(engine_queue[forced_engine].pop_front());
        last_engine = forced_engine;
        release_cycle = cycle;
        $display("reset released at cycle %0d with a record for engine %0d offered", cycle, forced_engine);
      end
      forced_engine = -1;
      return;
    end

    if (record_pending || !feeding) return;
    if (random_gaps && $urandom_range(3) == 0) return;

    // Records for a disabled or isolated engine go out whatever coef_room says, so that
    // the drop and its count are seen.
    for (int step = 1; step <= 4; step++) begin
      engine = (last_engine + step) % 4;
      if (engine_queue[engine].size() != 0 && (coef_room[engine] === 1'b1 || engine_drops(engine))) begin
        offer(engine_queue[engine].pop_front());
        last_engine = engine;
        break;
      end
    end
  endtask

  task automatic offer(input int index);
    pending_index = index;
    record_pending = 1'b1;
    coef_valid <= 1'b1;
    coef_data <= records[index][319:0];
    coef_engine <= records[index][323:322];
    coef_kind <= records[index][321:320];
  endtask

  function automatic bit engine_drops(input int engine);
    return !engine_enable[engine] || (engine >= 2 && isolated);
  endfunction

  task automatic note_accept(input int index);
    int engine;
    logic [1:0] kind;

    engine = int'(records[index][323:322]);
    kind = records[index][321:320];
    accepted_total++;
    taken_cycle[engine] = cycle;
    if (engine_drops(engine)) begin
      dropped_since_reset[engine]++;
      return;
    end
    if (discarding[engine]) return;
    if (first_accept[engine] < 0) first_accept[engine] = cycle;
    if (kind == KIND_GROUP) groups[engine]++;
    if (kind == KIND_CONTROL && records[index][3:0] == OP_ROW_START) begin
      start_row[engine].push_back(int'(records[index][15:4]));
      start_from_save[engine].push_back(records[index][16]);
      start_source[engine].push_back(int'(records[index][18:17]));
      start_taken[engine].push_back(cycle);
      start_save_read[engine].push_back(records[index][19]);
      if (records[index][16])
        note_save_claimed(int'(records[index][18:17]), (int'(records[index][15:4]) + 4095) % 4096);
    end
    if (kind == KIND_CONTROL && records[index][3:0] == OP_ROW_END) begin
      row_ends[engine]++;
      rows_since_reset[engine]++;
      row_end_cycle[engine] = cycle;
    end
  endtask

  task automatic drive_ready();
    for (int k = 0; k < 4; k++) begin
      if (hold_active && k == held_stream) ss_ready[k] <= 1'b0;
      else if (hold_last[k] && last_word_due(k)) ss_ready[k] <= 1'b0;
      else if (random_stalls) ss_ready[k] <= $urandom_range(99) >= stall_percent;
      else ss_ready[k] <= 1'b1;
    end
  endtask

  // the next word of engine k ends a row whose records have all been taken
  function automatic bit last_word_due(input int k);
    if (discarding[k] || received[k] >= word_count[k] || !expected[k * WORD_LIMIT + received[k]][67]) return 1'b0;
    if (row_ends[k] <= last_words[k] || engine_queue[k].size() != 0) return 1'b0;
    return !(record_pending && records[pending_index][323:322] == 2'(k));
  endfunction

  task automatic watch_progress();
    if (accepted_total != seen_accepted || words_total != seen_words) quiet = 0;
    else quiet++;
    seen_accepted = accepted_total;
    seen_words = words_total;
    if (watching && quiet > QUIET_LIMIT)
      fail($sformatf("no record taken and no word out for %0d cycles:%s", QUIET_LIMIT, stream_state()));
  endtask

  // register port, four-phase handshake on reg_clk
  task automatic reg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  // The limit counts from the edge that raises reg_req. The block may raise reg_ack on the eighth edge
  // after the one that first sees the request, and the bench sees it one edge later.
  task automatic reg_finish(input int limit, output logic [31:0] data);
    int waited;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > limit) fail($sformatf("no reg_ack for address %h after %0d reg_clk cycles", reg_addr, limit));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_WAIT_LIMIT) fail($sformatf("reg_ack stuck high for address %h", reg_addr));
      if (reg_ack === 1'b1 && !reg_write && reg_rdata !== data)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", data, reg_rdata));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [3:0] owing;
    logic [3:0] saving;
    int words_before [4];
    longint claims_before;

    for (int k = 0; k < 4; k++) begin
      words_before[k] = last_words[k];
      owing[k] = row_ends[k] > last_words[k] + 1
                 || (row_ends[k] > last_words[k] && cycle - row_end_cycle[k] > IDLE_FALL_CYCLES);
      saving[k] = saves_waiting[k].size() != 0;
    end
    claims_before = claims_total;
    reg_start(1'b0, address, 32'h0);
    reg_finish(REG_WAIT_LIMIT, data);
    if (address != ADDR_STATUS) return;

    // Engine k owed a word or held an unread save from before the request until the
    // acknowledge, so STATUS cannot have sampled it idle.
    for (int k = 0; k < 4; k++) begin
      if (owing[k] && last_words[k] == words_before[k]) begin
        owed_reads++;
        if (data[k] !== 1'b0)
          fail($sformatf("STATUS %h reads engine %0d idle while the last word of its row %0d is still due on ss%0d",
                         data, k,
                         start_row[k].size() > row_last_word[k].size() ? start_row[k][row_last_word[k].size()] : -1, k));
      end
      if (saving[k] && claims_total == claims_before && saves_waiting[k].size() != 0) begin
        saving_reads++;
        if (data[k] !== 1'b0)
          fail($sformatf("STATUS %h reads engine %0d idle while its save of row %0d waits for a reader", data, k,
                         saves_waiting[k][0]));
      end
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_start(1'b1, address, data);
    reg_finish(REG_WAIT_LIMIT, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // register handshake checks
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  int clk_reset_reg_cycles = 0;
  int register_reset_cycles = 0;
  always @(posedge reg_clk) begin
    if (initial_reset_done && reg_ack === 1'b1 && reg_ack_seen === 1'b0 && reg_req_seen === 1'b0)
      fail("reg_ack rose without a request");
    if (initial_reset_done && reg_ack === 1'b1 && reg_ack_seen === 1'b0 && clk_reset_reg_cycles > 2)
      fail("reg_ack rose while rst_n was held low");
    if (reg_rst_n && rst_n && reset_seen && release_edges > 8 && $isunknown(reg_ack))
      fail("reg_ack unknown");
    if (initial_reset_done && register_reset_cycles > 3 && reg_ack !== 1'b0)
      fail("reg_ack high in register reset");
    clk_reset_reg_cycles = rst_n ? 0 : clk_reset_reg_cycles + 1;
    register_reset_cycles = reg_rst_n ? 0 : register_reset_cycles + 1;
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
  end

  function automatic logic [3:0] powered_engines();
    return isolated ? 4'b0011 : 4'b1111;
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) === (value & mask)) return;
    end
    fail($sformatf("%s: STATUS still %h, waiting for %h under mask %h", what, data, value, mask));
  endtask

  task automatic check_registers_after_reset();
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID after reset");
    reg_expect(ADDR_CONTROL, '1, 32'h0000_000F, "CONTROL reset value");
    reg_expect(ADDR_SCRATCH, '1, 32'h0, "SCRATCH reset value");
    reg_expect(ADDR_BIST_RESULT, '1, 32'h0, "BIST_RESULT reset value");
    reg_expect(ADDR_BIST_TESTED, '1, 32'h0, "BIST_TESTED reset value");
    wait_status(32'h0000_00F0, 32'h0, "engines leave reset");
    reg_expect(ADDR_STATUS, '1, 32'h0000_000F, "STATUS after reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(ADDR_DROPPED + 8'(k), '1, 32'h0, $sformatf("DROPPED_%0d after reset", k));
      reg_expect(ADDR_ROWS + 8'(k), '1, 32'h0, $sformatf("ROWS_%0d after reset", k));
    end

    // read-only and unmapped addresses ignore writes
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_ROWS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ROWS, '1, 32'h0, "ROWS_0 after a write");
    reg_write_word(8'h05, 32'hFFFF_FFFF);
    reg_expect(8'h05, '1, 32'h0, "unmapped 0x05");
    reg_expect(8'h11, '1, 32'h0, "unmapped 0x11");
    reg_expect(8'hFF, '1, 32'h0, "unmapped 0xFF");

    reg_write_word(ADDR_SCRATCH, SCRATCH_FIRST);
    reg_expect(ADDR_SCRATCH, '1, SCRATCH_FIRST, "SCRATCH first pattern");
    reg_write_word(ADDR_SCRATCH, SCRATCH_SECOND);
    reg_expect(ADDR_SCRATCH, '1, SCRATCH_SECOND, "SCRATCH second pattern");
  endtask

  function automatic bit rows_done(input logic [3:0] which);
    for (int k = 0; k < 4; k++)
      if (which[k] && (engine_queue[k].size() != 0 || last_words[k] < row_ends[k])) return 1'b0;
    return 1'b1;
  endfunction

  // drain to idle
  task automatic drain_engines(input logic [3:0] which, input string what);
    logic [3:0] idle;

    watching = 1'b1;
    open_watch();
    do @(posedge clk);
    while (!rows_done(which) || (record_pending && which[records[pending_index][323:322]]));
    close_watch();
    watching = 1'b0;

    idle = which & powered_engines() & engine_enable;
    wait_status({28'b0, idle}, {28'b0, idle}, {"engines idle before ", what});
  endtask

  task automatic drain(input string what);
    drain_engines(4'b1111, what);
    repeat (16) @(posedge clk);
    if (ss_valid !== 4'b0000) fail($sformatf("substream valid %b after drain before %s", ss_valid, what));
  endtask

  // In the mixed run a CONTROL record of an unused op goes before every ROW_END, and must change nothing.
  // With +ctu_ignored_ops, more of them open the first CTU of each row and the second (see
  // ctu_ignored()). They go only into the case that +test names, so a case run after it keeps
  // its own record counts.
  task automatic feed_segment(input int first, input int last);
    int engine;
    bit control;
    for (int index = first; index < last; index++) begin
      engine = int'(records[index][323:322]);
      control = records[index][321:320] == KIND_CONTROL;
      if (test_name == "mixed" && control && records[index][3:0] == OP_ROW_END)
        engine_queue[engine].push_back(IGNORED_BASE + engine);
      engine_queue[engine].push_back(index);
      if (ctu_ops == 2'b00 || test_name != ctu_ops_case || !control) continue;
      if (records[index][3:0] == OP_ROW_START) begin
        ctus_fed[engine] = 0;
        ctu_row[engine] = ctu_ops_rows;
        ctu_ops_rows++;
        if (ctu_ops[0]) engine_queue[engine].push_back(ctu_ignored(engine, 0));
      end
      if (records[index][3:0] == OP_CTU_END) begin
        ctus_fed[engine]++;
        if (ctus_fed[engine] == 1 && ctu_ops[1]) engine_queue[engine].push_back(ctu_ignored(engine, 1));
      end
    end
    feeding = 1'b1;
  endtask

  // Rows take turns through the twelve unused ops, at each place alternately with the other bits
  // 0 and set, so that 24 rows put every op into both CTUs in both forms.
  function automatic int ctu_ignored(input int engine, input int place);
    int row;
    int variant;
    row = ctu_row[engine];
    variant = (row + 6 * place) % 12 + 12 * ((row / 12 + row + place) % 2);
    return CTU_IGNORED_BASE + CTU_IGNORED_VARIANTS * engine + variant;
  endfunction

  // Variants 0 to 11 are the ops 0 and 5 to 15 with every other bit 0, and 12 to 23 the same ops
  // with the other bits set: all ones, or a fixed pattern that puts a ROW_START's fields in [23:4].
  task automatic make_ctu_ignored();
    logic [3:0] ops [12] = '{4'd0, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    logic [315:0] other;
    for (int k = 0; k < 4; k++)
      for (int variant = 0; variant < CTU_IGNORED_VARIANTS; variant++) begin
        if (variant < 12) other = '0;
        else if (variant % 2 == 0) other = '1;
        else other = {{9{32'hA5C3_0F96}}, 8'h5A, 20'h9_9001};
        records[CTU_IGNORED_BASE + CTU_IGNORED_VARIANTS * k + variant] = {12'b0, 2'(k), KIND_CONTROL, other,
                                                                          ops[variant % 12]};
      end
  endtask

  // STATUS reads while records or words flow, for the idle checks in reg_read
  initial begin
    logic [31:0] data;
    forever begin
      wait (watch_window);
      watch_busy = 1'b1;
      reg_read(ADDR_STATUS, data);
      watch_busy = 1'b0;
    end
  end

  task automatic open_watch();
    if (status_watch) watch_window = 1'b1;
  endtask

  task automatic close_watch();
    watch_window = 1'b0;
    wait (!watch_busy);
  endtask

  task automatic wait_fed();
    watching = 1'b1;
    do @(posedge clk);
    while (record_pending || engine_queue[0].size() != 0 || engine_queue[1].size() != 0
           || engine_queue[2].size() != 0 || engine_queue[3].size() != 0);
    watching = 1'b0;
  endtask

  function automatic int segment_end(input int first);
    int last;
    last = first;
    while (last < record_count && records[last][335:328] == 8'd0) last++;
    return last;
  endfunction

  // Replayed records come from the first segment, with from_save and save_read cleared so that no
  // row waits on a save and none is left behind. Their words are not compared.
  task automatic replay_first_segment(input logic [3:0] which, output int first, output int last);
    int source_last;
    logic [335:0] record;

    source_last = segment_end(0);
    first = record_count;
    last = record_count;
    for (int index = 0; index < source_last; index++) begin
      record = records[index];
      if (!which[record[323:322]]) continue;
      if (record[321:320] == KIND_CONTROL && record[3:0] == OP_ROW_START) begin
        record[16] = 1'b0;
        record[19] = 1'b0;
      end
      records[last] = record;
      last++;
    end
  endtask

  // The offered record is let go first, because valid never falls before a record is taken.
  task automatic stop_feeding();
    feeding = 1'b0;
    do @(posedge clk);
    while (record_pending);
    flush_driver = 1'b1;
  endtask

  function automatic int discards();
    return discarded[0] + discarded[1] + discarded[2] + discarded[3];
  endfunction

  task automatic release_reset(input int which, input int engine);
    forced_engine = engine;
    release_request = which;
    do @(posedge clk);
    while (release_request != 0);
  endtask

  // no room for closed engines
  task automatic check_room(input string what);
    logic [3:0] closed;
    repeat (4) @(posedge clk);
    closed = ~engine_enable | ~powered_engines();
    if ((coef_room & closed) !== 4'b0000)
      fail($sformatf("coef_room %b with engines %b disabled or isolated, %s", coef_room, closed, what));
  endtask

  task automatic set_enable(input logic [3:0] mask);
    engine_enable = mask;
    reg_write_word(ADDR_CONTROL, {28'b0, mask});
    reg_expect(ADDR_CONTROL, '1, {28'b0, mask}, "CONTROL after an enable write");
    check_room("after an enable write");
  endtask

  // Engines 2 and 3 change enable while 0 and 1 go on with the next segment, so the bus keeps moving.
  task automatic switch_engines(input logic [3:0] mask, input int next_first);
    int next_last;
    longint taken;

    next_last = segment_end(next_first);
    taken = accepted_total;
    for (int index = next_first; index < next_last; index++)
      if (records[index][323:322] < 2) engine_queue[records[index][323:322]].push_back(index);
    feeding = 1'b1;
    if (hold_last != 4'b0000) hold_last_words("an enable change");
    drain_engines(4'b1100, "an enable change");
    set_enable(mask);
    for (int index = next_first; index < next_last; index++)
      if (records[index][323:322] >= 2) engine_queue[records[index][323:322]].push_back(index);
    $display("engine enables %b, %0d records taken while engines 2 and 3 drained", mask, accepted_total - taken);
    wait_fed();
    next_index = next_last;
  endtask

  task automatic power_down();
    if (hold_last != 4'b0000) hold_last_words("power-down");
    drain("power-down");
    wait_status(32'h0000_000C, 32'h0000_000C, "engines 2 and 3 idle before power-down");
    set_enable({2'b00, engine_enable[1:0]});
    @(posedge clk);
    pwr_iso_en <= 1'b1;
    pwr_sw_rst_n <= 1'b0;
    isolated = 1'b1;
    repeat (4) @(posedge clk);
    wait_status(32'h0000_01CC, 32'h0000_01C0, "isolated with engines 2 and 3 in reset");
    check_room("after isolation");
    for (int k = 2; k < 4; k++)
      reg_expect(ADDR_ROWS + 8'(k), '1, 32'h0, $sformatf("ROWS_%0d while isolated", k));
  endtask

  // power-up at the least times
  task automatic power_up();
    drain("power-up");
    if (engine_enable[3:2] != 2'b00) set_enable({2'b00, engine_enable[1:0]});
    repeat (8) @(posedge clk);
    pwr_sw_rst_n <= 1'b1;
    repeat (ISOLATION_HOLD_CYCLES) @(posedge clk);
    pwr_iso_en <= 1'b0;
    isolated = 1'b0;
    rows_since_reset[2] = 0;
    rows_since_reset[3] = 0;
    wait_status(32'h0000_01CC, 32'h0000_000C, "isolation released with engines 2 and 3 idle");
    set_enable(4'b1111);
  endtask

  // SRAM m of engine k is bit 3k + m of the BIST registers
  function automatic logic [11:0] sram_bit(input string name);
    string memories [3] = '{"u_coef_ram", "u_store_ram", "u_save_ram"};
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++)
        if (name == $sformatf("u_engine_%0d.%s", k, memories[m])) return 12'(1) << (3 * k + m);
    return 12'h000;
  endfunction

  task automatic read_faults(input string list);
    string name;
    logic [11:0] found;

    name = "";
    for (int position = 0; position <= list.len(); position++) begin
      if (position < list.len() && list[position] != ",") begin
        name = {name, list.substr(position, position)};
      end else begin
        found = sram_bit(name);
        if (found == 12'h000) fail({"+sram_fault names no SRAM: ", name});
        fault_mask |= found;
        name = "";
      end
    end
  endtask

  task automatic run_bist(input string what);
    longint start_cycle;
    logic [3:0] saved;
    logic [31:0] data;
    logic [11:0] tested;
    logic [11:0] failing;

    saved = engine_enable;
    tested = isolated ? 12'h03F : 12'hFFF;
    failing = fault_mask & tested;
    set_enable(4'b0000);
    bist_running = 1'b1;
    start_cycle = cycle;
    reg_write_word(ADDR_CONTROL, BIST_START);
    reg_read(ADDR_STATUS, data);
    if (data[10:9] !== 2'b01) fail($sformatf("STATUS %h right after BIST start %s, expected busy and not done", data, what));
    reg_expect(ADDR_CONTROL, '1, 32'h0, {"CONTROL during BIST ", what});
    reg_expect(ADDR_BIST_RESULT, '1, 32'h0, {"BIST_RESULT cleared at start ", what});
    reg_expect(ADDR_BIST_TESTED, '1, 32'h0, {"BIST_TESTED cleared at start ", what});

    // start while busy is ignored
    while (cycle - start_cycle < BIST_RESTART_CYCLES) @(posedge clk);
    reg_write_word(ADDR_CONTROL, BIST_START);
    wait_status(32'h0000_0600, 32'h0000_0400, {"BIST done ", what});
    bist_running = 1'b0;
    if (cycle - start_cycle > BIST_CYCLE_LIMIT)
      fail($sformatf("BIST %s took %0d cycles, so a start while busy restarted it", what, cycle - start_cycle));
    bist_done = 1'b1;
    reg_expect(ADDR_BIST_RESULT, '1, {20'b0, failing}, {"BIST_RESULT ", what});
    reg_expect(ADDR_BIST_TESTED, '1, {20'b0, tested}, {"BIST_TESTED ", what});
    set_enable(saved);
    $display("BIST %s: failed %h, tested %h, done within %0d cycles", what, failing, tested, cycle - start_cycle);
  endtask

  // clk reset in traffic
  task automatic clock_reset_in_traffic(input int next_first);
    int replay_first;
    int replay_last;
    int next_last;
    logic [31:0] data;

    drain("clk reset");
    next_last = segment_end(next_first);
    replay_first_segment(4'b1111, replay_first, replay_last);
    discarding = 4'b1111;
    feed_segment(replay_first, replay_last);
    for (int wait_cycles = 0; wait_cycles < QUIET_LIMIT && discards() < 8; wait_cycles++) @(posedge clk);
    repeat ($urandom_range(200, 40)) @(posedge clk);

    fork
      begin
        reg_start(1'b1, ADDR_SCRATCH, SCRATCH_THIRD);
        reg_finish(REG_RESET_WAIT_LIMIT, data);
      end
      begin
        @(posedge reg_clk);
        stop_feeding();
        rst_n <= 1'b0;
        $display("clk reset at cycle %0d after %0d replayed words", cycle, discards());
        repeat (40) @(posedge clk);
        discarding = 4'b0000;
        engine_enable = isolated ? 4'b0011 : 4'b1111;
        bist_done = 1'b0;
        for (int k = 0; k < 4; k++) begin
          rows_since_reset[k] = 0;
          dropped_since_reset[k] = 0;
        end
        feed_segment(next_first, next_last);
        feeding = 1'b0;
        release_reset(1, int'(records[next_first][323:322]));
        feeding = 1'b1;
      end
    join
    reg_expect(ADDR_SCRATCH, '1, SCRATCH_THIRD, "SCRATCH written across clk reset");
    reg_expect(ADDR_CONTROL, '1, {28'b0, engine_enable}, "CONTROL after clk reset");
    wait_fed();
    next_index = next_last;
  endtask

  // register reset in traffic
  task automatic register_reset_in_traffic(input int next_first);
    int next_last;
    logic [31:0] data;

    drain("register reset");
    reg_write_word(ADDR_SCRATCH, SCRATCH_FIRST);
    next_last = segment_end(next_first);
    feed_segment(next_first, next_last);
    repeat ($urandom_range(600, 200)) @(posedge clk);
    reg_start(1'b0, ADDR_SCRATCH, 32'h0);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    $display("register reset at cycle %0d, %0d records taken", cycle, accepted_total);
    repeat (5) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_start(1'b0, ADDR_SCRATCH, 32'h0);
    reg_finish(REG_WAIT_LIMIT, data);
    if (data !== SCRATCH_FIRST) fail($sformatf("SCRATCH reads %h in the first access after register reset", data));
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID after register reset");
    wait_fed();
    next_index = next_last;
  endtask

  // The last word of each engine in hold_last waits at its port while STATUS must read the engine
  // busy. The words are then let go one engine at a time, and each engine must read idle once its
  // word has been taken.
  task automatic hold_last_words(input string what);
    logic [3:0] waiting;
    logic [31:0] status;
    int words;

    watching = 1'b1;
    do begin
      @(posedge clk);
      waiting = 4'b0000;
      for (int k = 0; k < 4; k++) waiting[k] = hold_last[k] && last_word_due(k) && held_valid[k];
    end while (waiting != hold_last);
    watching = 1'b0;

    for (int read = 0; read < HELD_STATUS_READS; read++) begin
      reg_read(ADDR_STATUS, status);
      if ((status[3:0] & hold_last) !== 4'b0000)
        fail($sformatf("STATUS %h before %s: engines %b read idle while the last word of each waits at its port",
                       status, what, status[3:0] & hold_last));
    end
    $display("before %s the last words of engines %b waited %0d STATUS reads at their ports", what, hold_last,
             HELD_STATUS_READS);

    for (int k = 3; k >= 0; k--) begin
      if (!hold_last[k]) continue;
      words = last_words[k];
      hold_last[k] = 1'b0;
      watching = 1'b1;
      do @(posedge clk);
      while (last_words[k] == words);
      watching = 1'b0;
      repeat (IDLE_AFTER_TAKE_LIMIT) @(posedge clk);
      reg_read(ADDR_STATUS, status);
      if (status[k] !== 1'b1)
        fail($sformatf("STATUS %h before %s: engine %0d still busy in a read started %0d cycles after its last word",
                       status, what, k, IDLE_AFTER_TAKE_LIMIT));
      if ((status[3:0] & hold_last) !== 4'b0000)
        fail($sformatf("STATUS %h before %s: engines %b read idle with their last words still held", status, what,
                       status[3:0] & hold_last));
    end
    held_last_steps++;
  endtask

  // switched reset in traffic
  task automatic switched_reset_in_traffic(input int next_first);
    int replay_first;
    int replay_last;
    int next_last;
    int first_switched;
    logic [31:0] data;

    drain("switched reset");
    if (switched_takes) takes_across_switched_reset();
    next_last = segment_end(next_first);
    replay_first_segment(4'b1100, replay_first, replay_last);
    discarding = 4'b1100;
    feed_segment(replay_first, replay_last);
    for (int wait_cycles = 0; wait_cycles < QUIET_LIMIT && discarded[2] + discarded[3] < 4; wait_cycles++)
      @(posedge clk);
    repeat ($urandom_range(200, 40)) @(posedge clk);
    stop_feeding();
    pwr_sw_rst_n <= 1'b0;
    $display("switched reset at cycle %0d after %0d replayed words", cycle, discarded[2] + discarded[3]);
    repeat (24) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h0000_00F0, 32'h0000_00C0, "STATUS in switched reset");
    discarding = 4'b0000;
    rows_since_reset[2] = 0;
    rows_since_reset[3] = 0;
    first_switched = next_first;
    while (first_switched < next_last && records[first_switched][323:322] < 2) first_switched++;
    feed_segment(next_first, next_last);
    feeding = 1'b0;
    release_reset(2, int'(records[first_switched][323:322]));
    feeding = 1'b1;
    reg_start(1'b0, ADDR_ROWS + 8'd2, 32'h0);
    reg_finish(REG_WAIT_LIMIT, data);
    if (data !== 32'h0) fail($sformatf("ROWS_2 reads %h after switched reset", data));
    wait_fed();
    next_index = next_last;
  endtask

  function automatic bit is_op(input int index, input logic [3:0] op);
    return records[index][321:320] == KIND_CONTROL && records[index][3:0] == op;
  endfunction

  // The probe row is the case's first row on engine 0, from its SLICE_START to its ROW_END, copied
  // for engines 2 and 3 with save_read cleared. It starts from the slice-initial contexts, so on
  // any engine its words are the first row of ss0.
  task automatic make_probe();
    int source_last;
    int rows [$];
    logic [335:0] record;

    source_last = segment_end(0);
    for (int index = 0; index < source_last; index++) begin
      if (records[index][323:322] != 2'd0) continue;
      rows.push_back(index);
      if (is_op(index, OP_ROW_END)) break;
    end
    if (rows.size() < 4 || !is_op(rows[0], OP_SLICE_START) || !is_op(rows[1], OP_ROW_START) || records[rows[1]][16]
        || records[rows[2]][321:320] == KIND_CONTROL || !is_op(rows[rows.size() - 1], OP_ROW_END))
      fail("the first row of engine 0 is not a SLICE_START, a ROW_START without a save, records and a ROW_END");
    probe_length = rows.size();
    for (int k = 2; k < 4; k++) begin
      probe_first[k] = record_count + source_last + (k - 2) * probe_length;
      if (probe_first[k] + probe_length > CTU_IGNORED_BASE) fail("no room for the probe rows");
      for (int index = 0; index < probe_length; index++) begin
        record = records[rows[index]];
        record[323:322] = 2'(k);
        if (index == 1) record[19] = 1'b0;
        records[probe_first[k] + index] = record;
      end
    end
    probe_words = 0;
    while (probe_words < word_count[0] && !expected[probe_words][67]) probe_words++;
    probe_words++;
    if (probe_words > word_count[0]) fail("ss0 has no whole first row for the probe");
  endtask

  // probe rows on the engines named, their words compared
  task automatic send_probe(input logic [3:0] which);
    for (int k = 2; k < 4; k++) begin
      if (!which[k]) continue;
      probe_left[k] = probe_words;
      for (int index = 0; index < probe_length; index++) engine_queue[k].push_back(probe_first[k] + index);
    end
    feeding = 1'b1;
    wait_fed();
    watching = 1'b1;
    do @(posedge clk);
    while (probe_left[2] != 0 || probe_left[3] != 0);
    watching = 1'b0;
  endtask

  // One pulse of pwr_sw_rst_n. The pin falls between the clk edges E0 and E1, and a record for the
  // engine goes on the bus in the cycle before edge E_offset, provided coef_ready is high in that
  // cycle, so it is taken there. The outputs are registered, so the bench reads coef_ready and
  // coef_room at the falling clk edge and drives the record from there. For an enabled engine the
  // record is the one after the ROW_START of a row that both engines 2 and 3 have begun.
  task automatic switched_take(input int engine, input int offset, output bit taken);
    int first;
    int last;
    longint edge_zero;
    logic [3:0] started;

    discarding = 4'b1100;
    started = 4'b1100 & ~{engine_drops(3), engine_drops(2), 2'b00};
    for (int k = 2; k < 4; k++)
      if (started[k]) for (int index = 0; index < 2; index++) engine_queue[k].push_back(probe_first[k] + index);
    feeding = 1'b1;
    wait_fed();
    feeding = 1'b0;
    for (int wait_cycles = 0; (coef_room & started) !== started; wait_cycles++) begin
      if (wait_cycles > RELEASE_TAKE_LIMIT)
        fail($sformatf("coef_room %b stays low for engines %b mid-row", coef_room, started));
      @(posedge clk);
    end

    first = offset < 1 ? offset : 1;
    last = offset > 1 ? offset : 1;
    taken = 1'b0;
    @(negedge clk);
    for (int position = first; position <= last; position++) begin
      if (position == 1) begin
        pwr_sw_rst_n = 1'b0;
        edge_zero = cycle;
      end
      if (position == offset && coef_ready === 1'b1 && (coef_room[engine] === 1'b1 || engine_drops(engine))) begin
        offer(probe_first[engine] + 2);
        taken = 1'b1;
      end
      if (position < last) @(negedge clk);
    end
    if (offset < 1 && !taken) fail($sformatf("coef_ready or coef_room[%0d] low before a switched reset", engine));
    repeat (SWITCHED_LOW_CYCLES) @(posedge clk);
    if (taken && taken_cycle[engine] != edge_zero + offset)
      fail($sformatf("record for engine %0d offered before edge %0d of a switched reset taken at edge %0d", engine,
                     offset, taken_cycle[engine] - edge_zero));
    pwr_sw_rst_n <= 1'b1;
    rows_since_reset[2] = 0;
    rows_since_reset[3] = 0;
    wait_status(32'h0000_00C0, 32'h0, "engines 2 and 3 leave the switched reset");
    for (int k = 2; k < 4; k++)
      reg_expect(ADDR_DROPPED + 8'(k), '1, 32'(dropped_since_reset[k] % 65536),
                 $sformatf("DROPPED_%0d after a record for engine %0d taken at edge %0d of a switched reset", k, engine,
                           offset));
  endtask

  // Records for engine 2 or 3 taken at every edge from just before the fall of pwr_sw_rst_n until
  // coef_ready falls, one reset a record. A record for an enabled engine is lost without a count,
  // and the probe rows that follow on both engines must code as from a fresh engine. A record for
  // a disabled engine 3 is dropped and counted as at any other time.
  task automatic takes_across_switched_reset();
    bit taken;
    int offset;
    int after_fall [4];

    make_probe();
    for (int engine = 2; engine < 4; engine++) begin
      after_fall[engine] = 0;
      offset = SWITCHED_TAKE_FIRST;
      do begin
        switched_take(engine, offset, taken);
        if (taken && offset >= 1) after_fall[engine]++;
        probe_what = $sformatf("after a switched reset with a record for engine %0d taken at edge %0d", engine, offset);
        send_probe(4'b1100);
        offset++;
      end while (taken);
      if (after_fall[engine] == 0)
        fail($sformatf("no record for engine %0d was taken after pwr_sw_rst_n fell", engine));
      $display("switched resets with a record for engine %0d taken at edges %0d to %0d: lost, probe rows match", engine,
               SWITCHED_TAKE_FIRST, offset - 2);
    end

    set_enable(4'b0111);
    offset = SWITCHED_TAKE_FIRST;
    do begin
      switched_take(3, offset, taken);
      offset++;
    end while (taken);
    set_enable(4'b1111);
    $display("switched resets with a record for disabled engine 3 taken at edges %0d to %0d: each dropped and counted",
             SWITCHED_TAKE_FIRST, offset - 2);
    discarding = 4'b0000;
    switched_takes_done = 1'b1;
  endtask

  // one substream held not-ready
  task automatic hold_one_stream();
    int start_count [4];
    bit moved;

    held_stream = 1;
    repeat (1000) @(posedge clk);
    for (int k = 0; k < 4; k++) start_count[k] = received[k];
    hold_active = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);
    hold_active = 1'b0;
    moved = 1'b0;
    for (int k = 0; k < 4; k++)
      if (k != held_stream && received[k] > start_count[k]) moved = 1'b1;
    if (received[held_stream] > start_count[held_stream] + 1)
      fail($sformatf("ss%0d took words while held not-ready", held_stream));
    if (!moved) fail($sformatf("no other substream moved while ss%0d was held not-ready", held_stream));
    $display("ss%0d held not-ready for %0d cycles while the others moved", held_stream, HOLD_CYCLES);
  endtask

  // time of the latest clk rise and the clk period, in ps
  longint clk_rise_ps = 0;
  longint clk_period_ps = 0;

  // The time is copied before the cast, because one simulator drops its fraction inside the cast.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
  end

  // Two engines get the same SYNTAX record in consecutive cycles, the first taken offset - 14 clk
  // cycles after the reg_clk edge that samples the request of a STATUS read. The engines are
  // identical, so the first can never read idle while the second reads busy until both records
  // are coded, and a record of 160 bypass bins takes at least 160 cycles.
  task automatic idle_pair(input int index, input int offset);
    int first;
    int engine_a;
    int engine_b;
    int sample_edges;
    int wait_cycles;
    longint reg_period_ps;
    longint begin_cycle;
    longint sample_cycle;
    longint read_end;
    logic [31:0] status;

    drain("idle pair");
    first = index + 1;
    while (first < record_count && records[first][335:328] == 8'd0 && records[first][321:320] == KIND_CONTROL) first++;
    feed_segment(index + 1, first);
    wait_fed();
    wait_status({28'b0, engine_enable & powered_engines()}, {28'b0, engine_enable & powered_engines()},
                "engines idle before an idle pair");

    if (first + 1 >= record_count || records[first][321:320] != KIND_SYNTAX || records[first + 1][321:320] != KIND_SYNTAX
        || records[first][335:328] != 8'd0 || records[first + 1][335:328] != 8'd0
        || records[first][319:0] != records[first + 1][319:0] || records[first][323:322] == records[first + 1][323:322])
      fail($sformatf("idle pair at record %0d is not one SYNTAX record for two engines", first));
    engine_a = int'(records[first][323:322]);
    engine_b = int'(records[first + 1][323:322]);

    // the driver serves engine_a first and engine_b in the next cycle
    feeding = 1'b0;
    engine_queue[engine_a].push_back(first);
    engine_queue[engine_b].push_back(first + 1);
    last_engine = (engine_a + 3) % 4;

    // The read's request goes up on the third reg_clk edge from here and is sampled on the fourth.
    // Where the clk period does not divide reg_clk's (960 MHz), the clk edges up to that edge
    // differ by one from pair to pair, so the bench counts them from the clock times and places
    // the record back from the sampling edge. Every offset then meets the read at the same
    // distance at any period.
    @(posedge reg_clk);
    reg_period_ps = now_ps();
    @(posedge reg_clk);
    reg_period_ps = now_ps() - reg_period_ps;
    begin_cycle = cycle;
    sample_edges = int'((now_ps() + PAIR_READ_EDGES * reg_period_ps - clk_rise_ps) / clk_period_ps);
    wait_cycles = sample_edges + offset + PAIR_FIRST_TAKE - 2;
    if (wait_cycles < 0)
      fail($sformatf("idle pair: %0d clk cycles before the read is sampled leave no room for offset %0d",
                     sample_edges, offset));
    fork
      begin
        if (wait_cycles > 0) begin
          repeat (wait_cycles) @(posedge clk);
          @(negedge clk);
        end
        feeding = 1'b1;
      end
      begin
        repeat (PAIR_READ_EDGES - 2) @(posedge reg_clk);
        reg_read(ADDR_STATUS, status);
        read_end = cycle;
      end
      begin
        repeat (PAIR_READ_EDGES) @(posedge reg_clk);
        sample_cycle = cycle;
      end
    join
    wait_fed();

    if (sample_cycle - begin_cycle != sample_edges)
      fail($sformatf("idle pair: %0d clk cycles up to the edge that samples the read, %0d counted from the clock times",
                     sample_cycle - begin_cycle, sample_edges));
    if (taken_cycle[engine_a] - sample_cycle != offset + PAIR_FIRST_TAKE)
      fail($sformatf("idle pair: engine %0d took its record %0d cycles after the edge that samples the read, placed for %0d",
                     engine_a, taken_cycle[engine_a] - sample_cycle, offset + PAIR_FIRST_TAKE));
    if (taken_cycle[engine_b] != taken_cycle[engine_a] + 1)
      fail($sformatf("idle pair: engine %0d took its record %0d cycles after engine %0d, not in the next cycle",
                     engine_b, taken_cycle[engine_b] - taken_cycle[engine_a], engine_a));
    if (read_end - taken_cycle[engine_a] >= PAIR_CODING_CYCLES)
      fail($sformatf("idle pair: STATUS read ended %0d cycles after the record, too late to judge",
                     read_end - taken_cycle[engine_a]));
    $display("idle pair %0d then %0d, offset %0d: taken at %0d and %0d, %0d from the edge that samples the read, STATUS read ends at %0d, idle %b",
             engine_a, engine_b, offset, taken_cycle[engine_a], taken_cycle[engine_b], taken_cycle[engine_a] - sample_cycle,
             read_end, status[3:0]);
    if (status[engine_a] === 1'b1 && status[engine_b] === 1'b0)
      fail($sformatf("engine %0d reads idle while engine %0d, a cycle behind it on the same record, reads busy",
                     engine_a, engine_b));
    pair_trials[engine_a]++;
    if (status[engine_a] === 1'b0 && status[engine_b] === 1'b1) pair_gaps[engine_a]++;
    next_index = first + 2;
  endtask

  // The ports show no wavefront request, so the collision is inferred from the interface's rules.
  // Engine p asks source s for a save from its row start until it is granted, and s cannot write
  // that save before engine q has read the older one. Engine q asks s for the older save once its
  // previous row has ended. If p's row start was taken COLLISION_LEAD cycles before that, far more
  // than a slice init and row load, both ask s in the cycle that q starts.
  task automatic find_collision();
    int source;
    int older;
    int newer;
    longint asked;
    bit found;

    found = 1'b0;
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        for (int jp = 0; jp < start_row[p].size(); jp++)
          for (int jq = 1; jq < start_row[q].size(); jq++) begin
            if (p == q || !start_from_save[p][jp] || !start_from_save[q][jq]) continue;
            source = start_source[p][jp];
            if (start_source[q][jq] != source || jq > row_last_word[q].size() || jp >= row_first_word[p].size()) continue;

            // the source coded the row that q wants before the one that p wants
            older = -1;
            newer = -1;
            for (int js = 0; js < start_row[source].size(); js++) begin
              if (start_row[source][js] == ((start_row[q][jq] + 4095) % 4096)) older = js;
              if (start_row[source][js] == ((start_row[p][jp] + 4095) % 4096)) newer = js;
            end
            if (older < 0 || newer <= older) continue;

            asked = row_last_word[q][jq - 1];
            if (asked - start_taken[p][jp] < COLLISION_LEAD || row_first_word[p][jp] <= asked) continue;
            $display("COLLISION about clk cycle %0d (inferred from the ports): engines %0d and %0d ask source %0d at once,",
                     asked, p, q, source);
            $display("  engine %0d for the save of row %0d since its row start was taken in cycle %0d, engine %0d for row %0d",
                     p, (start_row[p][jp] + 4095) % 4096, start_taken[p][jp], q, (start_row[q][jq] + 4095) % 4096);
            $display("  after its row %0d ended; source %0d offers row %0d first, and engine %0d's row %0d comes out from cycle %0d",
                     start_row[q][jq - 1], source, (start_row[q][jq] + 4095) % 4096, p, start_row[p][jp],
                     row_first_word[p][jp]);
            found = 1'b1;
          end
    if (!found) fail("no two engines were seen to ask one wavefront source in the same cycle");
  endtask

  task automatic do_step(input logic [7:0] step, input int index);
    $display("step %0d at record %0d, cycle %0d", step, index, cycle);
    next_index = index + 1;
    case (step)
      STEP_DISABLE_HIGH: switch_engines(4'b0011, index + 1);
      STEP_ENABLE_ALL: switch_engines(4'b1111, index + 1);
      STEP_POWER_DOWN: power_down();
      STEP_BIST_SWITCHED_OFF: begin
        drain("BIST");
        if (!isolated) fail("BIST step with engines 2 and 3 powered");
        run_bist("with engines 2 and 3 isolated");
      end
      STEP_CLOCK_RESET: clock_reset_in_traffic(index + 1);
      STEP_POWER_UP: power_up();
      STEP_REGISTER_RESET: register_reset_in_traffic(index + 1);
      STEP_SWITCHED_RESET: switched_reset_in_traffic(index + 1);
      STEP_IDLE_PAIR: idle_pair(index, int'(records[index][7:0]));
      default: fail($sformatf("unknown directive step %0d at record %0d", step, index));
    endcase
  endtask

  // records and steps in file order
  task automatic run_stream();
    int index;
    int last;

    index = 0;
    while (index < record_count) begin
      if (records[index][335:328] != 8'd0) begin
        do_step(records[index][335:328], index);
        index = next_index;
      end else begin
        last = segment_end(index);
        if (hold_last_word && last < record_count
            && (records[last][335:328] == STEP_POWER_DOWN || records[last][335:328] == STEP_DISABLE_HIGH))
          hold_last = 4'b1100;
        feed_segment(index, last);
        open_watch();
        if (held_stream < 0 && (test_name == "stalls" || test_name == "one_engine")) hold_one_stream();
        wait_fed();
        close_watch();
        index = last;
      end
    end
  endtask

  // checks switched on by plusargs
  task automatic read_checks();
    string places;

    hold_last_word = $test$plusargs("hold_last_word");
    status_watch = $test$plusargs("status_watch");
    switched_takes = $test$plusargs("switched_takes");
    if ($value$plusargs("ctu_ignored_ops=%s", places)) begin
      if (places == "first") ctu_ops = 2'b01;
      else if (places == "second") ctu_ops = 2'b10;
      else if (places == "both") ctu_ops = 2'b11;
      else fail({"+ctu_ignored_ops names no place: ", places});
    end else if ($test$plusargs("ctu_ignored_ops")) begin
      ctu_ops = 2'b11;
    end
    ctu_ops_case = test_name;
    if (ctu_ops != 2'b00) make_ctu_ignored();
    $display("checks: hold_last_word %b status_watch %b switched_takes %b ctu_ignored_ops %b", hold_last_word,
             status_watch, switched_takes, ctu_ops);
  endtask

  // A check that was asked for but found nothing to act on fails the run.
  task automatic check_checks_ran();
    if (hold_last_word && held_last_steps == 0) fail("+hold_last_word, but no step 1 or 3 followed traffic");
    if (ctu_ops != 2'b00 && ctu_ops_rows == 0) fail("+ctu_ignored_ops, but no row was sent");
    if (switched_takes && !switched_takes_done) fail("+switched_takes, but the case has no step 8");
    if (status_watch) begin
      $display("STATUS reads with a word due: %0d, with a save waiting: %0d", owed_reads, saving_reads);
      if (owed_reads == 0) fail("+status_watch, but no STATUS read fell while a row's last word was due");
    end
  endtask

  task automatic finish_run();
    logic [3:0] powered;
    real ratio;
    real worst;
    int figure;
    bit done;

    drain("end of run");

    // every expected word, then time for extra ones
    for (int wait_cycles = 0; wait_cycles <= QUIET_LIMIT; wait_cycles++) begin
      done = 1'b1;
      for (int k = 0; k < 4; k++)
        if (received[k] < word_count[k]) done = 1'b0;
      if (done) break;
      @(posedge clk);
    end
    for (int k = 0; k < 4; k++)
      if (received[k] < word_count[k])
        fail($sformatf("ss%0d stopped after %0d of %0d words, next expected %h", k, received[k], word_count[k],
                       expected[k * WORD_LIMIT + received[k]]));
    repeat (200) @(posedge clk);

    // bench bookkeeping against the case
    if (group_count_given)
      for (int k = 0; k < 4; k++)
        if (groups[k] != group_count[k])
          fail($sformatf("engine %0d took %0d groups, the case counts %0d", k, groups[k], group_count[k]));

    // registers after the traffic
    powered = powered_engines();
    for (int k = 0; k < 4; k++) begin
      reg_expect(ADDR_ROWS + 8'(k), '1, powered[k] ? 32'(rows_since_reset[k] % 65536) : 32'h0,
                 $sformatf("ROWS_%0d at end", k));
      reg_expect(ADDR_DROPPED + 8'(k), '1, 32'(dropped_since_reset[k] % 65536), $sformatf("DROPPED_%0d at end", k));
    end
    reg_expect(ADDR_CONTROL, '1, {28'b0, engine_enable}, "CONTROL at end");
    reg_expect(ADDR_STATUS, '1, {21'b0, bist_done, 1'b0, isolated, 4'b0, powered}, "STATUS at end");

    // throughput
    worst = 0.0;
    for (int k = 0; k < 4; k++) begin
      if (groups[k] == 0) continue;
      ratio = real'(last_word[k] - first_accept[k]) / real'(groups[k]);
      $display("engine %0d: %0d groups, %0d rows, %0.2f cycles a group", k, groups[k], row_ends[k], ratio);
      if (ratio > worst) worst = ratio;
    end
    figure = int'($ceil(worst));
    if (test_name == "workload") $display("FIGURE group_cycles %0d", figure);
    if (test_name == "one_engine") $display("FIGURE one_engine_group_cycles %0d", figure);
    if (test_name == "small_tu") begin
      $display("FIGURE small_tu_group_cycles %0d", figure);
      if (worst > SMALL_TU_BOUND)
        fail($sformatf("small TUs take %0.2f cycles a group, above %0.1f", worst, SMALL_TU_BOUND));
    end

    // every first engine of the idle pairs seen alone in its one-cycle lead
    for (int k = 0; k < 4; k++) begin
      if (pair_trials[k] == 0) continue;
      $display("idle pairs led by engine %0d: %0d, with it busy and the other idle in %0d", k, pair_trials[k], pair_gaps[k]);
      if (pair_gaps[k] == 0) fail($sformatf("no STATUS read fell between the first beats of the pairs led by engine %0d", k));
    end
    check_checks_ran();

    if (test_name == "two_consumers") find_collision();

    run_bist("at end of run");

    for (int k = 0; k < 4; k++)
      if (received[k] != word_count[k]) fail($sformatf("ss%0d gave %0d words, expected %0d", k, received[k], word_count[k]));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("sram_fault=%s", sram_fault)) begin
      read_faults(sram_fault);
      $display("SRAM %s faulty, so BIST_RESULT must read %h where all are tested", sram_fault, fault_mask);
    end
    void'($urandom(seed));
    case_dir = {"tests/cases/", test_name};
    random_gaps = test_name == "stalls";
    random_stalls = test_name == "stalls";
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    load_case();
    for (int k = 0; k < 4; k++)
      records[IGNORED_BASE + k] = {12'b0, 2'(k), KIND_CONTROL, 316'b0, k == 0 ? 4'd0 : k == 1 ? 4'd5 : k == 2 ? 4'd9 : 4'd15};
    read_checks();

    // both domains from reset
    repeat (5) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (24) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    initial_reset_done = 1'b1;
    check_registers_after_reset();

    run_stream();
    finish_run();
  end

endmodule
