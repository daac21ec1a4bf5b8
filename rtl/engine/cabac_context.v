// Working set of 192 context states {valMps, pStateIdx} and the four StatCoeff values.
// The coder reads one state through access_index and writes the updated state back in
// the same cycle, so the next bin on that context sees it without a bypass path.
// One 28-bit word multiplexer serves both the coder and the word read port: while the coder
// holds an item it selects the coder's word, otherwise ctx_read_addr.

module cabac_context (
  input  wire        clk,
  input  wire        rst_n,

  // coder read-modify-write
  input  wire        access_valid,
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

  localparam WORDS = 48;

  reg  [27:0]      context_word [0:WORDS-1];
  reg  [6:0]       statistic [0:3];
  reg  [WORDS-1:0] word_hit;
  reg  [27:0]      read_word;
  reg  [27:0]      write_data;
  wire             update_write;
  wire [5:0]       word_select;
  integer          lane;
  integer          word;

  // shared word read
  assign word_select = access_valid ? access_index[7:2] : ctx_read_addr;

  always @(*) begin
    read_word = 28'd0;
    for (word = 0; word < WORDS; word = word + 1) begin
      word_hit[word] = (word_select == word[5:0]);
      if (word_hit[word])
        read_word = read_word | context_word[word];
    end
    if (word_select == WORDS)
      read_word = read_word | stat_value;
  end

  assign ctx_read_data = read_word;
  assign access_state = read_word[7 * access_index[1:0] +: 7];

  // Loads and coder updates never meet, because loads come only while the back end is
  // idle. A load still wins, so that every bit has a single write choice. An update writes
  // the coder's whole word back, with the other three states as read, and finds it by the
  // read select, which follows the coder while it holds an item.
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (ctx_load_valid)
        write_data[7 * lane +: 7] = ctx_load_data[7 * lane +: 7];
      else if (access_index[1:0] == lane[1:0])
        write_data[7 * lane +: 7] = update_state;
      else
        write_data[7 * lane +: 7] = read_word[7 * lane +: 7];
    end
  end

  assign update_write = update_valid & ~ctx_load_valid;

  // context flops
  always @(posedge clk) begin
    for (word = 0; word < WORDS; word = word + 1) begin
      if ((ctx_load_valid && (ctx_load_addr == word[5:0])) || (update_write && word_hit[word]))
        context_word[word] <= write_data;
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

endmodule
