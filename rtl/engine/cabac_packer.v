// Packs the bits leaving the coder into 64-bit substream words. The first stage appends them to
// a partial byte and hands on whole bytes with any carry that passes it, through a small buffer
// that decouples the coder from ss_ready. The carry stage holds the last byte a carry can still
// reach and a count of 0xFF bytes behind it, as a byte-wise software writer does, and releases
// them once a later byte, a settled coder state or the flush decides them.

module cabac_packer #(
  parameter RAW_BITS = 32,
  parameter BUFFER_DEPTH = 6
) (
  input  wire                clk,
  input  wire                rst_n,

  // bits from the coder
  input  wire                emit_valid,
  input  wire                emit_carry,
  input  wire [6:0]          emit_count,
  input  wire [RAW_BITS-1:0] emit_bits,
  input  wire                emit_flush,
  input  wire                emit_settled,
  output wire [3:0]          packer_level,
  output wire                packer_pop,
  output wire                packer_push,

  // substream words
  output wire                ss_valid,
  input  wire                ss_ready,
  output wire [63:0]         ss_data,
  output wire                ss_last,
  output wire [2:0]          ss_bytes,

  output wire                packer_idle
);

  localparam LANES = ((RAW_BITS + 7) / 8 > 3) ? (RAW_BITS + 7) / 8 : 3;
  localparam FRAME_BITS = 8 * (LANES + 1);
  localparam LIST_BITS = 8 * LANES;
  localparam ENTRY_BITS = LIST_BITS + 12;
  localparam RUN_BITS = 24;
  localparam [2:0] LAST_SLOT = BUFFER_DEPTH - 1;

  // Bytes from bits. The first bit of every substream is dropped here: a tail count of -1
  // shifts the next bits one place up instead of down, and stays until a bit arrives. That
  // bit is always 0 and no carry can reach it, so the carry that the shift by 9 loses at -1
  // never occurs. Bits past the count are cleared from the partial byte.
  reg  [7:0]            tail_bits;
  reg  [3:0]            tail_count;
  wire [8:0]            tail_sum;
  wire [FRAME_BITS:0]   placed_bits;
  wire [FRAME_BITS-1:0] frame;
  wire [7:0]            frame_bits;
  wire [7:0]            padded_bits;
  wire [3:0]            done_lanes;
  wire [FRAME_BITS-1:0] frame_rest;
  wire                  push;
  wire [7:0]            tail_mask;

  assign tail_sum = {1'b0, tail_bits} + ({8'd0, emit_carry} << (4'd8 - tail_count));
  assign placed_bits = {emit_bits, {(FRAME_BITS + 1 - RAW_BITS){1'b0}}} >> (tail_count + 4'd1);
  assign frame = {tail_sum[7:0], {(FRAME_BITS - 8){1'b0}}} | placed_bits[FRAME_BITS-1:0];
  assign frame_bits = {{4{tail_count[3]}}, tail_count} + {1'b0, emit_count};
  assign padded_bits = emit_flush ? frame_bits + 8'd7 : frame_bits;
  assign done_lanes = frame_bits[7] ? 4'd0 : padded_bits[6:3];
  assign frame_rest = frame << (8 * done_lanes);
  assign tail_mask = ~(8'hff >> frame_bits[2:0]);
  assign push = emit_valid & ((done_lanes != 4'd0) | tail_sum[8] | emit_flush);

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_bits <= 8'd0;
      tail_count <= 4'b1111;
    end
    else if (emit_valid && emit_flush) begin
      tail_bits <= 8'd0;
      tail_count <= 4'b1111;
    end
    else if (emit_valid) begin
      tail_bits <= frame_rest[FRAME_BITS-1:FRAME_BITS-8] & tail_mask;
      tail_count <= {frame_bits[7], frame_bits[2:0]};
    end
  end

  // whole bytes, straight into the buffer
  wire                 stage_valid;
  wire                 stage_flush;
  wire                 stage_settled;
  wire                 stage_carry;
  wire [3:0]           stage_count;
  wire [LIST_BITS-1:0] stage_list;

  assign stage_valid = push;
  assign stage_flush = emit_flush;
  assign stage_settled = emit_settled;
  assign stage_carry = tail_sum[8];
  assign stage_count = done_lanes;
  assign stage_list = frame[FRAME_BITS-1:8];

  // last byte that a carry can still reach
  reg  [LANES-1:0] lane_open;
  reg  [3:0]       stage_last_open;
  integer          lane;

  always @(*) begin
    stage_last_open = 4'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_open[lane] = (lane < stage_count) && (stage_list[LIST_BITS-1-8*lane -: 8] != 8'hff);
      if (lane_open[lane])
        stage_last_open = lane[3:0];
    end
  end

  // byte buffer
  reg  [ENTRY_BITS-1:0] entry_store [0:BUFFER_DEPTH-1];
  reg  [2:0]            write_slot;
  reg  [2:0]            read_slot;
  reg  [3:0]            level;
  reg  [ENTRY_BITS-1:0] head;
  wire                  pop;
  integer               slot_index;

  always @(posedge clk) begin
    if (stage_valid)
      entry_store[write_slot] <= {stage_flush, stage_settled, stage_carry, stage_count, |lane_open, stage_last_open, stage_list};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      level <= 4'd0;
    end
    else begin
      if (stage_valid)
        write_slot <= (write_slot == LAST_SLOT) ? 3'd0 : write_slot + 3'd1;
      if (pop)
        read_slot <= (read_slot == LAST_SLOT) ? 3'd0 : read_slot + 3'd1;
      level <= level + {3'd0, stage_valid} - {3'd0, pop};
    end
  end

  // The head is read over the slots that exist, so that a depth below eight reads no
  // missing slot.
  always @(*) begin
    head = {ENTRY_BITS{1'b0}};
    for (slot_index = 0; slot_index < BUFFER_DEPTH; slot_index = slot_index + 1) begin
      if (read_slot == slot_index)
        head = head | entry_store[slot_index];
    end
  end

  assign packer_level = level;
  assign packer_pop = pop;
  assign packer_push = stage_valid;

  // carry settling
  wire                 head_flush;
  wire                 head_settled;
  wire                 head_carry;
  wire [3:0]           head_count;
  wire                 any_open;
  wire [3:0]           last_open;
  wire [LIST_BITS-1:0] head_list;
  wire [7:0]           last_open_byte;

  assign head_flush = head[ENTRY_BITS-1];
  assign head_settled = head[ENTRY_BITS-2];
  assign head_carry = head[ENTRY_BITS-3];
  assign head_count = head[ENTRY_BITS-4:ENTRY_BITS-7];
  assign any_open = head[ENTRY_BITS-8];
  assign last_open = head[ENTRY_BITS-9:LIST_BITS];
  assign head_list = head[LIST_BITS-1:0];
  assign last_open_byte = head_list[LIST_BITS-1-8*last_open -: 8];

  // The 0xFF count is kept as a base plus the last step, so that the wide add never
  // follows the buffer read in the same cycle.
  reg                 held_valid;
  reg  [7:0]          held_byte;
  reg  [RUN_BITS-1:0] run_base;
  reg  [3:0]          run_step;
  wire [RUN_BITS-1:0] held_run;
  wire                settle;
  wire [3:0]          settle_count;
  wire                settle_valid;

  assign held_run = run_base + {{(RUN_BITS - 4){1'b0}}, run_step};
  assign settle = head_flush | head_settled | any_open | head_carry;
  assign settle_count = (head_flush || head_settled) ? head_count : any_open ? last_open : head_carry ? head_count : held_valid ? 4'd0 : head_count;
  assign settle_valid = (held_valid & settle) | (settle & ((run_base != {RUN_BITS{1'b0}}) | (run_step != 4'd0))) | (settle_count != 4'd0) | head_flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_byte <= 8'd0;
      run_base <= {RUN_BITS{1'b0}};
      run_step <= 4'd0;
    end
    else if (pop && (head_flush || head_settled || (head_carry && !any_open))) begin
      held_valid <= 1'b0;
      run_base <= {RUN_BITS{1'b0}};
      run_step <= 4'd0;
    end
    else if (pop && any_open) begin
      held_valid <= 1'b1;
      held_byte <= last_open_byte;
      run_base <= {RUN_BITS{1'b0}};
      run_step <= head_count - last_open - 4'd1;
    end
    else if (pop && held_valid) begin
      run_base <= held_run;
      run_step <= head_count;
    end
    else begin
      run_base <= held_run;
      run_step <= 4'd0;
    end
  end

  // settled batch: held byte, a run of one fill value, listed bytes, at most eight a cycle
  reg                 batch_valid;
  reg                 batch_first;
  reg  [7:0]          batch_first_byte;
  reg  [RUN_BITS-1:0] batch_run;
  reg                 batch_fill;
  reg [LIST_BITS-1:0] batch_list;
  reg  [3:0]          batch_count;
  reg                 batch_flush;

  wire                run_small;
  wire [3:0]          lead_low;
  wire                lead_short;
  wire                lead_eight;
  wire [2:0]          lead_lanes;
  wire [4:0]          short_total;
  wire                batch_done;
  wire                word_ready;
  wire                expand;
  wire                batch_free;
  wire [63:0]         list_word;
  wire [63:0]         placed_list;
  reg  [63:0]         group;
  reg  [63:0]         group_mask;
  reg                 last_pending;
  wire [3:0]          group_count;
  wire                group_flush;
  integer             slot;

  assign run_small = (batch_run[RUN_BITS-1:3] == {(RUN_BITS - 3){1'b0}});
  assign lead_low = {1'b0, batch_run[2:0]} + {3'd0, batch_first};
  assign lead_short = run_small & ~lead_low[3];
  assign lead_eight = (run_small & lead_low[3]) | ((batch_run == 8) & ~batch_first);
  assign lead_lanes = lead_low[2:0];
  assign short_total = {2'd0, lead_lanes} + {1'b0, batch_count};
  assign batch_done = lead_short ? (short_total <= 5'd8) : (lead_eight & (batch_count == 4'd0));
  assign group_count = (lead_short && (short_total < 5'd8)) ? short_total[3:0] : 4'd8;
  assign group_flush = batch_flush & batch_done;

  assign list_word = {batch_list, {(64 - LIST_BITS){1'b0}}};
  assign placed_list = list_word >> (8 * lead_lanes);

  always @(*) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      group_mask[63-8*slot -: 8] = ((slot < group_count) && !last_pending) ? 8'hff : 8'h00;
      if (batch_first && (slot == 0))
        group[63-8*slot -: 8] = batch_first_byte;
      else if (!lead_short || (slot < lead_lanes))
        group[63-8*slot -: 8] = {8{batch_fill}};
      else
        group[63-8*slot -: 8] = placed_list[63-8*slot -: 8];
    end
  end

  assign expand = batch_valid & word_ready;
  assign batch_free = ~batch_valid | (expand & batch_done);
  assign pop = (level != 4'd0) & batch_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= 1'b0;
    end
    else if (pop) begin
      batch_valid <= settle_valid;
    end
    else if (expand && batch_done) begin
      batch_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      batch_first <= held_valid & settle;
      batch_first_byte <= held_byte + {7'd0, head_carry};
      batch_run <= settle ? held_run : {RUN_BITS{1'b0}};
      batch_fill <= ~head_carry;
      batch_list <= head_list;
      batch_count <= settle_count;
      batch_flush <= head_flush;
    end
    else if (expand && !lead_short) begin
      batch_first <= 1'b0;
      batch_run <= batch_run + {{(RUN_BITS - 1){1'b0}}, batch_first} - 8;
    end
    else if (expand) begin
      batch_first <= 1'b0;
      batch_run <= {RUN_BITS{1'b0}};
      batch_list <= batch_list << (8 * (8 - lead_lanes));
      batch_count <= short_total[3:0] - 4'd8;
    end
  end

  // word assembly
  reg  [63:0]  word_bits;
  reg  [2:0]   word_fill;
  wire [127:0] joined;
  wire [4:0]   joined_count;
  wire         word_room;
  wire         produce;
  reg  [63:0]  new_data;
  reg          new_last;
  reg  [2:0]   new_bytes;

  assign word_ready = word_room & ~last_pending;
  assign joined = {word_bits, 64'd0} | ({group & group_mask, 64'd0} >> (8 * word_fill));
  assign joined_count = {2'd0, word_fill} + {1'b0, group_count};
  assign produce = (last_pending & word_room) | (expand & ((joined_count >= 5'd8) | group_flush));

  always @(*) begin
    new_data = joined[127:64];
    if (last_pending) begin
      new_last = 1'b1;
      new_bytes = word_fill - 3'd1;
    end
    else begin
      new_last = group_flush & (joined_count <= 5'd8);
      new_bytes = (joined_count >= 5'd8) ? 3'd7 : joined_count[2:0] - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      word_bits <= 64'd0;
      word_fill <= 3'd0;
      last_pending <= 1'b0;
    end
    else if (last_pending && word_room) begin
      word_bits <= 64'd0;
      word_fill <= 3'd0;
      last_pending <= 1'b0;
    end
    else if (expand && (joined_count >= 5'd8)) begin
      word_bits <= joined[63:0];
      word_fill <= joined_count[2:0];
      last_pending <= group_flush & (joined_count != 5'd8);
    end
    else if (expand && group_flush) begin
      word_bits <= 64'd0;
      word_fill <= 3'd0;
    end
    else if (expand) begin
      word_bits <= joined[127:64];
      word_fill <= joined_count[2:0];
    end
  end

  // output register with a spare word, so that ss_ready only steers these two
  reg          out_valid;
  reg  [63:0]  out_data;
  reg          out_last;
  reg  [2:0]   out_bytes;
  reg          spare_valid;
  reg  [63:0]  spare_data;
  reg          spare_last;
  reg  [2:0]   spare_bytes;
  wire         out_free;

  assign out_free = ~out_valid | ss_ready;
  assign word_room = ~spare_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= spare_valid | produce;
      spare_valid <= 1'b0;
    end
    else if (produce) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (out_free && spare_valid) begin
      out_data <= spare_data;
      out_last <= spare_last;
      out_bytes <= spare_bytes;
    end
    else if (out_free && produce) begin
      out_data <= new_data;
      out_last <= new_last;
      out_bytes <= new_bytes;
    end
  end

  always @(posedge clk) begin
    if (!out_free && produce) begin
      spare_data <= new_data;
      spare_last <= new_last;
      spare_bytes <= new_bytes;
    end
  end

  assign ss_valid = out_valid;
  assign ss_data = out_data;
  assign ss_last = out_last;
  assign ss_bytes = out_bytes;

  assign packer_idle = (level == 4'd0) & ~batch_valid & (word_fill == 3'd0) & ~last_pending & ~out_valid & ~held_valid & (run_base == {RUN_BITS{1'b0}}) & ((tail_count == 4'd0) | tail_count[3]) & ~spare_valid;

endmodule
