// Working set of 192 context states {valMps, pStateIdx} and the four StatCoeff values.
// The coder reads one state through access_index and writes the updated state back in
// the same cycle, so the next bin on that context sees it without a bypass path.
// Initialisation loads and the wavefront save use whole 28-bit words of four contexts.

module cabac_context (
  input  wire        clk,
  input  wire        rst_n,

  // coder read-modify-write
  input  wire [7:0]  access_index,
  output wire [6:0]  access_state,
  input  wire        update_valid,
  input  wire [6:0]  update_state,

  // word load and read
  input  wire        ctx_load_valid,
  input  wire [5:0]  ctx_load_addr,
  input  wire [27:0] ctx_load_data,
  input  wire [5:0]  ctx_read_addr,
  output wire [27:0] ctx_read_data,

  // rice statistics
  output wire [27:0] stat_value,
  input  wire        stat_write_valid,
  input  wire [1:0]  stat_write_idx,
  input  wire [6:0]  stat_write_data
);

  localparam CONTEXTS = 192;
  localparam WORDS = 48;

  reg  [6:0]  context_state [0:CONTEXTS-1];
  reg  [6:0]  statistic [0:3];
  reg  [27:0] read_word;
  integer     entry;
  integer     lane;
  integer     read_lane;

  // coder port
  assign access_state = (access_index < CONTEXTS) ? context_state[access_index] : 7'd0;

  // context flops
  always @(posedge clk) begin
    for (entry = 0; entry < CONTEXTS; entry = entry + 1) begin
      if (ctx_load_valid && (ctx_load_addr == entry[7:2]))
        context_state[entry] <= ctx_load_data[7 * (entry % 4) +: 7];
      else if (update_valid && (access_index == entry[7:0]))
        context_state[entry] <= update_state;
    end
  end

  // statistics
  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (!rst_n)
        statistic[lane] <= 7'd0;
      else if (ctx_load_valid && (ctx_load_addr == WORDS))
        statistic[lane] <= ctx_load_data[7 * lane +: 7];
      else if (stat_write_valid && (stat_write_idx == lane[1:0]))
        statistic[lane] <= stat_write_data;
    end
  end

  assign stat_value = {statistic[3], statistic[2], statistic[1], statistic[0]};

  // word read
  always @(*) begin
    read_word = 28'd0;
    if (ctx_read_addr < WORDS) begin
      for (read_lane = 0; read_lane < 4; read_lane = read_lane + 1)
        read_word[7 * read_lane +: 7] = context_state[4 * ctx_read_addr + read_lane];
    end
    else if (ctx_read_addr == WORDS) begin
      read_word = stat_value;
    end
  end

  assign ctx_read_data = read_word;

endmodule
