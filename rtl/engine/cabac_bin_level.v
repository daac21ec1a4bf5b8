// Bypass bits of one sub-block: its signs, then each coeff_abs_level_remaining in coding
// order. Two coefficients a cycle pass a pipeline that steps the Rice parameter and
// binarizes them, and the pair is appended to a bit queue from which the binarizer takes
// left-aligned chunks of RAW_BITS bits, or single bins in an unaligned sub-block. The Rice
// statistic of the sub-block is written back on its first remaining level.
module cabac_bin_level #(
  parameter RAW_BITS = 32
) (
  input  wire                clk,
  input  wire                rst_n,

  // sub-block from the active job, the coefficients held while pick_busy
  input  wire                start,
  input  wire                aligned,
  input  wire [319:0]        coefficients,
  input  wire [15:0]         remaining,
  input  wire [15:0]         base_two,
  input  wire [15:0]         base_three,
  input  wire [15:0]         sign_code,
  input  wire [4:0]          sign_count,
  input  wire [1:0]          stat_index,
  input  wire                persistent,
  input  wire                extended,
  input  wire [4:0]          transform_range,

  // chunks
  output wire                chunk_valid,
  output wire                chunk_last,
  output wire [6:0]          chunk_count,
  output wire [RAW_BITS-1:0] chunk_bits,
  input  wire                chunk_take,

  // rice statistics
  input  wire [27:0]         stat_value,
  output reg                 stat_write_valid,
  output reg  [1:0]          stat_write_idx,
  output reg  [6:0]          stat_write_data,

  output wire                pick_busy,
  output wire                level_idle
);

  localparam integer PAIR_BITS = 96;
  // A chunk and a pair always fit. Above 32 raw bits a pair a cycle no longer fills a
  // chunk a cycle, so the queue also holds a second chunk of lead from the regular bins.
  localparam integer QUEUE_BITS = (RAW_BITS > 32) ? 2 * RAW_BITS + PAIR_BITS : RAW_BITS + PAIR_BITS;

  integer bit_index;

  reg         active;
  reg         sign_pending;
  reg         first_pending;
  reg  [15:0] left;
  wire        advance;
  wire        produce_done;

  // pick: the next two coefficients in coding order
  reg  [15:0] pick_first;
  reg  [15:0] pick_second;
  wire [15:0] left_after_first;

  assign left_after_first = left & ~pick_first;

  always @* begin
    pick_first = 16'd0;
    pick_second = 16'd0;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      if (left[bit_index]) begin
        pick_first = 16'd0;
        pick_first[bit_index] = 1'b1;
      end
    end
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      if (left_after_first[bit_index]) begin
        pick_second = 16'd0;
        pick_second[bit_index] = 1'b1;
      end
    end
  end

  wire [19:0] magnitude_first;
  wire [19:0] magnitude_second;
  wire        negative_first;
  wire        negative_second;
  wire [1:0]  base_first;
  wire [1:0]  base_second;
  wire        pick_fire;

  cabac_bin_select u_select_first (
    .pick           (pick_first),
    .coefficients   (coefficients),
    .base_two       (base_two),
    .base_three     (base_three),
    .magnitude      (magnitude_first),
    .negative       (negative_first),
    .base_less_one  (base_first)
  );

  cabac_bin_select u_select_second (
    .pick           (pick_second),
    .coefficients   (coefficients),
    .base_two       (base_two),
    .base_three     (base_three),
    .magnitude      (magnitude_second),
    .negative       (negative_second),
    .base_less_one  (base_second)
  );

  assign pick_fire = active & advance & (left != 16'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      left <= 16'd0;
    end else if (start) begin
      left <= remaining;
    end else if (pick_fire) begin
      left <= left_after_first & ~pick_second;
    end
  end

  // rice parameters of the pair
  reg         rice_valid_first;
  reg         rice_valid_second;
  reg  [19:0] rice_magnitude_first;
  reg  [19:0] rice_magnitude_second;
  reg         rice_negative_first;
  reg         rice_negative_second;
  reg  [1:0]  rice_base_first;
  reg  [1:0]  rice_base_second;
  reg  [4:0]  rice;
  wire [4:0]  rice_limit;
  wire [4:0]  rice_plus;
  wire [4:0]  rice_middle;
  wire [4:0]  rice_middle_plus;
  wire [4:0]  rice_next;
  wire        large_first;
  wire        large_second_same;
  wire        large_second_step;
  wire        large_second;
  wire [19:0] value_first;
  wire [19:0] value_second;
  wire [6:0]  stat_current;

  assign rice_limit = persistent ? 5'd31 : 5'd4;
  assign rice_plus = (rice == rice_limit) ? rice : rice + 5'd1;

  // Positive magnitudes are the level, negative ones the level less one.
  cabac_bin_compare u_large_first (
    .level       (rice_magnitude_first),
    .rice        (rice),
    .strict      (~rice_negative_first),
    .above_three (large_first),
    .below_half  ()
  );

  cabac_bin_compare u_large_second_same (
    .level       (rice_magnitude_second),
    .rice        (rice),
    .strict      (~rice_negative_second),
    .above_three (large_second_same),
    .below_half  ()
  );

  cabac_bin_compare u_large_second_step (
    .level       (rice_magnitude_second),
    .rice        (rice_plus),
    .strict      (~rice_negative_second),
    .above_three (large_second_step),
    .below_half  ()
  );

  assign rice_middle = large_first ? rice_plus : rice;
  assign large_second = large_first ? large_second_step : large_second_same;
  assign rice_middle_plus = (rice_middle == rice_limit) ? rice_middle : rice_middle + 5'd1;
  assign rice_next = (rice_valid_second & large_second) ? rice_middle_plus : rice_middle;
  assign value_first = rice_magnitude_first - ({18'd0, rice_base_first} + {19'd0, ~rice_negative_first});
  assign value_second = rice_magnitude_second - ({18'd0, rice_base_second} + {19'd0, ~rice_negative_second});
  // The context unit's copy is read directly. It takes an update two cycles after
  // stat_update, and the next sub-block cannot start until this one has left the
  // pipeline, at least four cycles later.
  assign stat_current = (stat_index == 2'd0) ? stat_value[6:0] : ((stat_index == 2'd1) ? stat_value[13:7] : ((stat_index == 2'd2) ? stat_value[20:14] : stat_value[27:21]));

  always @(posedge clk) begin
    if (!rst_n) begin
      rice_valid_first <= 1'b0;
      rice_valid_second <= 1'b0;
      rice_magnitude_first <= 20'd0;
      rice_magnitude_second <= 20'd0;
      rice_negative_first <= 1'b0;
      rice_negative_second <= 1'b0;
      rice_base_first <= 2'd0;
      rice_base_second <= 2'd0;
      rice <= 5'd0;
    end else if (start) begin
      rice <= persistent ? stat_current[6:2] : 5'd0;
      rice_valid_first <= 1'b0;
      rice_valid_second <= 1'b0;
    end else if (advance) begin
      rice_valid_first <= pick_fire;
      rice_valid_second <= pick_fire & (pick_second != 16'd0);
      rice_magnitude_first <= magnitude_first;
      rice_magnitude_second <= magnitude_second;
      rice_negative_first <= negative_first;
      rice_negative_second <= negative_second;
      rice_base_first <= base_first;
      rice_base_second <= base_second;
      if (rice_valid_first) begin
        rice <= rice_next;
      end
    end
  end

  // rice stage output
  reg         coded_valid_first;
  reg         coded_valid_second;
  reg  [19:0] coded_value_first;
  reg  [19:0] coded_value_second;
  reg  [4:0]  coded_rice_first;
  reg  [4:0]  coded_rice_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      coded_valid_first <= 1'b0;
      coded_valid_second <= 1'b0;
      coded_value_first <= 20'd0;
      coded_value_second <= 20'd0;
      coded_rice_first <= 5'd0;
      coded_rice_second <= 5'd0;
    end else if (start) begin
      coded_valid_first <= 1'b0;
      coded_valid_second <= 1'b0;
    end else if (advance) begin
      coded_valid_first <= rice_valid_first;
      coded_valid_second <= rice_valid_second;
      coded_value_first <= value_first;
      coded_value_second <= value_second;
      coded_rice_first <= rice;
      coded_rice_second <= rice_middle;
    end
  end

  // statistics, from the sub-block's first remaining level and its starting parameter
  wire       value_large;
  wire       value_small;
  wire [6:0] stat_next;
  wire       stat_update;

  cabac_bin_compare u_statistic (
    .level       (coded_value_first),
    .rice        (coded_rice_first),
    .strict      (1'b0),
    .above_three (value_large),
    .below_half  (value_small)
  );

  assign stat_update = coded_valid_first & advance & first_pending;
  assign stat_next = value_large ? ((stat_current == 7'd127) ? stat_current : stat_current + 7'd1) : ((value_small & (stat_current != 7'd0)) ? stat_current - 7'd1 : stat_current);

  always @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      stat_write_valid <= 1'b0;
      stat_write_idx <= 2'd0;
      stat_write_data <= 7'd0;
    end else begin
      stat_write_valid <= stat_update;
      stat_write_idx <= stat_index;
      stat_write_data <= stat_next;
      if (start) begin
        first_pending <= persistent;
      end else if (stat_update) begin
        first_pending <= 1'b0;
      end
    end
  end

  // binarization, one code unit a lane
  wire        code_valid_first;
  wire        code_valid_second;
  wire [47:0] code_first;
  wire [47:0] code_second;
  wire [5:0]  length_first;
  wire [5:0]  length_second;
  wire        code_busy;

  cabac_bin_code u_code_first (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (advance),
    .clear           (start),
    .in_valid        (coded_valid_first),
    .value           (coded_value_first),
    .rice            (coded_rice_first),
    .extended        (extended),
    .transform_range (transform_range),
    .out_valid       (code_valid_first),
    .code            (code_first),
    .length          (length_first),
    .busy            (code_busy)
  );

  cabac_bin_code u_code_second (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (advance),
    .clear           (start),
    .in_valid        (coded_valid_second),
    .value           (coded_value_second),
    .rice            (coded_rice_second),
    .extended        (extended),
    .transform_range (transform_range),
    .out_valid       (code_valid_second),
    .code            (code_second),
    .length          (length_second),
    .busy            ()
  );

  // pair merge, straight from the code units
  wire [47:0]          merge_second;
  wire [5:0]           merge_second_length;
  wire [PAIR_BITS-1:0] pair_code;

  assign merge_second = code_valid_second ? code_second : 48'd0;
  assign merge_second_length = code_valid_second ? length_second : 6'd0;
  assign pair_code = {code_first, 48'd0} | ({merge_second, 48'd0} >> length_first);

  reg                  append_valid;
  reg  [PAIR_BITS-1:0] append_code;
  reg  [6:0]           append_length;

  always @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      append_code <= {PAIR_BITS{1'b0}};
      append_length <= 7'd0;
    end else if (start) begin
      append_valid <= 1'b0;
    end else if (advance) begin
      append_valid <= code_valid_first;
      append_code <= pair_code;
      append_length <= {1'b0, length_first} + {1'b0, merge_second_length};
    end
  end

  // bit queue, first bin at the top
  reg  [QUEUE_BITS-1:0] queue;
  reg  [8:0]            queue_count;
  wire [PAIR_BITS-1:0]  source_code;
  wire [6:0]            source_length;
  wire                  source_valid;
  wire                  source_fits;
  wire                  source_take;
  wire [8:0]            chunk_size;
  wire [8:0]            fit_room;
  wire [8:0]            count_after;
  wire [QUEUE_BITS-1:0] queue_after;
  wire [QUEUE_BITS-1:0] source_wide;
  wire [QUEUE_BITS-1:0] source_placed;
  wire [QUEUE_BITS-1:0] queue_merged;
  wire [8:0]            count_merged;

  assign source_code = sign_pending ? {sign_code, {(PAIR_BITS-16){1'b0}}} : append_code;
  assign source_length = sign_pending ? {2'd0, sign_count} : append_length;
  assign source_valid = sign_pending | append_valid;

  // Appends are judged and placed against the queue after this cycle's chunk leaves, so a
  // pair can enter a full queue in the cycle a chunk leaves it.
  assign fit_room = chunk_take ? QUEUE_BITS + chunk_size : QUEUE_BITS;
  assign source_fits = ({2'd0, source_length} + queue_count) <= fit_room;
  assign source_take = source_valid & source_fits;
  assign advance = ~append_valid | (source_fits & ~sign_pending);

  assign produce_done = active & ~sign_pending & (left == 16'd0) & ~rice_valid_first & ~coded_valid_first & ~code_busy & ~append_valid;
  assign chunk_size = aligned ? RAW_BITS : 9'd1;
  assign chunk_valid = active & ((queue_count >= chunk_size) | (produce_done & (queue_count != 9'd0)));
  assign chunk_last = produce_done & (queue_count <= chunk_size);
  assign chunk_count = (queue_count >= chunk_size) ? chunk_size[6:0] : queue_count[6:0];
  assign chunk_bits = aligned ? queue[QUEUE_BITS-1 -: RAW_BITS] : {queue[QUEUE_BITS-1], {(RAW_BITS-1){1'b0}}};
  assign count_after = chunk_take ? queue_count - chunk_size : queue_count;
  assign queue_after = chunk_take ? (aligned ? (queue << RAW_BITS) : (queue << 1)) : queue;
  assign source_wide = {source_code, {(QUEUE_BITS-PAIR_BITS){1'b0}}};
  assign source_placed = source_wide >> count_after;
  assign queue_merged = queue_after | (source_take ? source_placed : {QUEUE_BITS{1'b0}});
  assign count_merged = count_after + (source_take ? {2'd0, source_length} : 9'd0);

  // A last chunk leaves only once the producer is done, so nothing is appended with it.
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sign_pending <= 1'b0;
      queue <= {QUEUE_BITS{1'b0}};
      queue_count <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      sign_pending <= 1'b1;
      queue <= {QUEUE_BITS{1'b0}};
      queue_count <= 9'd0;
    end else begin
      if (source_take) begin
        sign_pending <= 1'b0;
      end
      if (chunk_take & chunk_last) begin
        active <= 1'b0;
        queue <= {QUEUE_BITS{1'b0}};
        queue_count <= 9'd0;
      end else begin
        queue <= queue_merged;
        queue_count <= count_merged;
      end
    end
  end

  assign pick_busy = left != 16'd0;
  assign level_idle = ~active;

endmodule
