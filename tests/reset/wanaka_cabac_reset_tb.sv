`timescale 1ns/1ps

// Top netlist from all-X state through resets of the least width, inputs idle
module wanaka_cabac_reset_tb;

  // least widths of the interface specification
  localparam int CLOCK_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 256;

  // clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pwr_iso_en = 1'b0;
  logic pwr_sw_rst_n = 1'b0;

  // idle inputs
  logic coef_valid = 1'b0;
  logic [319:0] coef_data = '0;
  logic [1:0] coef_engine = '0;
  logic [1:0] coef_kind = '0;
  logic [3:0] ss_ready = 4'b1111;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;

  wire coef_ready;
  wire [3:0] coef_room;
  wire [3:0] ss_valid;
  wire [63:0] ss_data [4];
  wire [3:0] ss_last;
  wire [2:0] ss_bytes [4];
  wire reg_ack;
  wire [31:0] reg_rdata;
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

  localparam int SIGNALS = 5;
  localparam string NAMES [SIGNALS] = '{"coef_ready", "coef_room", "ss_valid", "ss_last", "reg_ack"};

  int cycle;
  int clock_edges;
  int register_edges;
  bit clock_judged;
  bit register_judged;
  int judged_cycles;
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  int last_unknown [SIGNALS];
  int start_unknown;
  int passed;
  int failed;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // start state, before the first clock edge
  initial begin
    #(period_ns / 4.0);
    for (int index = 0; index < $bits(u_watch.state); index++)
      if (u_watch.state[index] === 1'bx) start_unknown++;
  end

  // Each reset rises at the falling edge after its last required rising edge, and from then
  // on it has acted.
  always @(posedge clk) if (!rst_n) clock_edges++;
  always @(posedge reg_clk) if (!reg_rst_n) register_edges++;

  always @(negedge reg_clk) begin
    if (!reg_rst_n && register_edges == REGISTER_RESET_CYCLES) begin
      reg_rst_n = 1'b1;
      register_judged = 1'b1;
      $display("note reg_rst_n released at %0.3f ns, after %0d rising edges", $realtime, register_edges);
    end
  end

  // every clk cycle from the first, judged once the reset has acted

  always @(negedge clk) begin
    logic [SIGNALS-1:0] unknown;

    cycle++;
    if (!rst_n && clock_edges == CLOCK_RESET_CYCLES) begin
      rst_n = 1'b1;
      pwr_sw_rst_n = 1'b1;
      clock_judged = 1'b1;
      $display("note rst_n and pwr_sw_rst_n released in clk cycle %0d, after %0d rising edges", cycle, clock_edges);
    end
    unknown[0] = $isunknown(coef_ready);
    unknown[1] = $isunknown(coef_room);
    unknown[2] = $isunknown(ss_valid);
    unknown[3] = $isunknown(ss_last);
    unknown[4] = $isunknown(reg_ack);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (!unknown[signal]) continue;
      last_unknown[signal] = cycle;
      if (signal == 4 ? !register_judged : !clock_judged) continue;
      if (unknown_cycles[signal] == 0) first_unknown[signal] = cycle;
      unknown_cycles[signal]++;
    end
    if (clock_judged) judged_cycles++;
    if (judged_cycles == IDLE_CYCLES) finish();
  end

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("check %s: %s %s", name, ok ? "PASS" : "FAIL", detail);
  endtask

  task automatic finish();
    int still_unknown;

    report("start all X", start_unknown == $bits(u_watch.state),
           $sformatf("%0d of %0d top flops X before the first clock edge", start_unknown, $bits(u_watch.state)));
    for (int signal = 0; signal < SIGNALS; signal++)
      report({NAMES[signal], " known"}, unknown_cycles[signal] == 0,
             last_unknown[signal] == 0 ? "never X"
             : $sformatf("last X in clk cycle %0d%s", last_unknown[signal],
                         unknown_cycles[signal] ? $sformatf(", X in %0d judged cycles from cycle %0d",
                                                            unknown_cycles[signal], first_unknown[signal]) : ""));
    for (int index = 0; index < $bits(u_watch.state); index++)
      if (u_watch.state[index] === 1'bx) still_unknown++;
    $display("note %0d of %0d top flops still X after %0d idle cycles (flops without reset)", still_unknown,
             $bits(u_watch.state), IDLE_CYCLES);
    $display("bench: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("reset bench failed");
    $finish;
  endtask

endmodule
