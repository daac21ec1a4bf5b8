// Binarizer: turns the scan's records into the item stream of one engine. A record is
// planned as it is loaded into the active job register, and the TU state (coded sub-block
// map, greater1 context state) is updated at the same time. The job then streams one item
// a cycle: regular bins, bypass bins or aligned chunks from the level unit, terminate and
// flush items. A control record waits until every earlier item has left, then runs its
// operation in init and waits for ctl_done.
module cabac_binarizer #(
  parameter RAW_BITS = 32
) (
  input  wire                clk,
  input  wire                rst_n,

  // records from scan
  input  wire                rec_valid,
  output wire                rec_ready,
  input  wire [1:0]          rec_kind,
  input  wire [319:0]        rec_data,
  input  wire [15:0]         rec_sig,
  input  wire [5:0]          rec_index,

  // item stream
  output wire                item_valid,
  input  wire                item_ready,
  output wire [2:0]          item_kind,
  output wire [7:0]          item_ctx,
  output wire                item_bin,
  output wire                item_align,
  output wire [6:0]          item_count,
  output wire [RAW_BITS-1:0] item_bits,

  // rice statistics
  input  wire [27:0]         stat_value,
  output wire                stat_write_valid,
  output wire [1:0]          stat_write_idx,
  output wire [6:0]          stat_write_data,

  // control to init
  output wire                ctl_valid,
  input  wire                ctl_ready,
  output wire [1:0]          ctl_op,
  output wire [19:0]         ctl_data,
  input  wire                ctl_done,

  output wire                binarizer_idle
);

  localparam [1:0] RECORD_GROUP = 2'd0;
  localparam [1:0] RECORD_HEADER = 2'd1;
  localparam [1:0] RECORD_SYNTAX = 2'd2;
  localparam [1:0] RECORD_CONTROL = 2'd3;

  localparam [2:0] JOB_NONE = 3'd0;
  localparam [2:0] JOB_GROUP = 3'd1;
  localparam [2:0] JOB_HEADER = 3'd2;
  localparam [2:0] JOB_SYNTAX = 3'd3;
  localparam [2:0] JOB_CONTROL = 3'd4;

  localparam [2:0] ITEM_REGULAR = 3'd0;
  localparam [2:0] ITEM_BYPASS = 3'd1;
  localparam [2:0] ITEM_TERMINATE = 3'd2;
  localparam [2:0] ITEM_FLUSH = 3'd3;

  localparam [3:0] OP_SLICE_START = 4'd1;
  localparam [3:0] OP_ROW_START = 4'd2;
  localparam [3:0] OP_CTU_END = 4'd3;
  localparam [3:0] OP_ROW_END = 4'd4;

  integer index;

  // slice settings
  reg        slice_hiding;
  reg        slice_align;
  reg        slice_persistent;
  reg        slice_extended;
  reg        slice_skip_context;
  reg  [4:0] slice_range;

  // TU state
  reg  [2:0]  tu_log2;
  reg         tu_chroma;
  reg  [1:0]  tu_stat_index;
  reg  [1:0]  tu_scan;
  reg         tu_skip_context;
  reg         tu_hiding;
  reg  [5:0]  tu_last_group;
  reg  [3:0]  tu_last_pos;
  reg  [63:0] tu_coded;
  reg         tu_c1_zero;
  reg         tu_first;
  reg  [5:0]  tu_previous;

  // group plan
  wire [1:0] grid;
  wire [2:0] block_x;
  wire [2:0] block_y;
  wire [2:0] grid_last;
  wire       last_block;
  wire       first_block;
  wire       flag_coded;
  wire       right_coded;
  wire       below_coded;
  wire [5:0] right_slot;
  wire [5:0] below_slot;

  assign grid = tu_log2[1:0] - 2'd2;
  assign grid_last = (3'd1 << grid) - 3'd1;
  assign last_block = rec_index == tu_last_group;
  assign first_block = rec_index == 6'd0;
  assign flag_coded = (rec_index < tu_last_group) & ~first_block;
  assign right_slot = {block_y, block_x + 3'd1};
  assign below_slot = {block_y + 3'd1, block_x};
  assign right_coded = (block_x != grid_last) & tu_coded[right_slot];
  assign below_coded = (block_y != grid_last) & tu_coded[below_slot];

  cabac_scan_position u_block_position (
    .size     (grid),
    .scan_idx (tu_scan),
    .index    (rec_index),
    .x        (block_x),
    .y        (block_y)
  );

  wire        plan_coded;
  wire        plan_any;
  wire [3:0]  plan_sig_first;
  wire [4:0]  plan_sig_count;
  wire [3:0]  plan_gt1_count;
  wire [7:0]  plan_gt1_bins;
  wire [1:0]  plan_ctx_set;
  wire        plan_has_gt2;
  wire        plan_gt2_bin;
  wire        plan_many;
  wire [15:0] plan_remaining;
  wire [15:0] plan_base_two;
  wire [15:0] plan_base_three;
  wire [15:0] plan_sign_code;
  wire [4:0]  plan_sign_count;

  cabac_bin_group u_group (
    .coefficients     (rec_data),
    .sig              (rec_sig),
    .last_block       (last_block),
    .last_pos         (tu_last_pos),
    .flag_coded       (flag_coded),
    .first_block      (first_block),
    .chroma           (tu_chroma),
    .previous_c1_zero (tu_c1_zero),
    .hiding_allowed   (tu_hiding),
    .block_coded      (plan_coded),
    .any_sig          (plan_any),
    .sig_first        (plan_sig_first),
    .sig_count        (plan_sig_count),
    .gt1_count        (plan_gt1_count),
    .gt1_bins         (plan_gt1_bins),
    .ctx_set          (plan_ctx_set),
    .has_gt2          (plan_has_gt2),
    .gt2_bin          (plan_gt2_bin),
    .many             (plan_many),
    .remaining        (plan_remaining),
    .base_two         (plan_base_two),
    .base_three       (plan_base_three),
    .sign_code        (plan_sign_code),
    .sign_count       (plan_sign_count)
  );

  // all-zero groups skipped by the scan between the previous group and this one
  wire [5:0] plan_run_first;
  wire [5:0] plan_run_count;

  assign plan_run_first = tu_previous - 6'd1;
  assign plan_run_count = tu_first ? 6'd0 : plan_run_first - rec_index;

  // sig_coeff_flag context parts
  wire [7:0] plan_sig_plain;
  reg  [4:0] plan_sig_offset;
  wire [1:0] plan_sig_mode;

  assign plan_sig_plain = tu_chroma ? 8'd73 : 8'd46;
  assign plan_sig_mode = tu_skip_context ? 2'd2 : ((tu_log2 == 3'd2) ? 2'd1 : 2'd0);

  always @* begin
    if (tu_chroma) begin
      plan_sig_offset = (tu_log2 == 3'd3) ? 5'd9 : 5'd12;
    end else if (tu_log2 == 3'd3) begin
      plan_sig_offset = ((tu_scan == 2'd0) ? 5'd9 : 5'd15) + (first_block ? 5'd0 : 5'd3);
    end else begin
      plan_sig_offset = first_block ? 5'd21 : 5'd24;
    end
  end

  // header plan
  wire [13:0] header;
  wire [2:0]  header_log2;
  wire [1:0]  header_grid;
  wire [1:0]  header_scan;
  wire        header_chroma;
  wire [2:0]  last_block_x;
  wire [2:0]  last_block_y;
  wire [2:0]  last_pos_x;
  wire [2:0]  last_pos_y;
  wire [4:0]  last_x;
  wire [4:0]  last_y;
  wire [4:0]  coded_x;
  wire [4:0]  coded_y;
  wire [3:0]  prefix_max;
  reg  [3:0]  prefix_offset;
  reg  [1:0]  prefix_shift;

  assign header = rec_data[13:0];
  assign header_log2 = header[2:0];
  assign header_grid = header_log2[1:0] - 2'd2;
  assign header_scan = header[6:5];
  assign header_chroma = header[4:3] != 2'd0;

  cabac_scan_position u_last_block (
    .size     (header_grid),
    .scan_idx (header_scan),
    .index    (rec_data[19:14]),
    .x        (last_block_x),
    .y        (last_block_y)
  );

  cabac_scan_position u_last_pos (
    .size     (2'd2),
    .scan_idx (header_scan),
    .index    ({2'd0, rec_data[23:20]}),
    .x        (last_pos_x),
    .y        (last_pos_y)
  );

  assign last_x = {last_block_x, last_pos_x[1:0]};
  assign last_y = {last_block_y, last_pos_y[1:0]};
  assign coded_x = (header_scan == 2'd2) ? last_y : last_x;
  assign coded_y = (header_scan == 2'd2) ? last_x : last_y;
  assign prefix_max = {header_log2, 1'b0} - 4'd1;

  always @* begin
    if (header_chroma) begin
      prefix_offset = 4'd15;
      prefix_shift = header_log2[1:0] - 2'd2;
    end else begin
      case (header_log2)
        3'd3: prefix_offset = 4'd3;
        3'd4: prefix_offset = 4'd6;
        3'd5: prefix_offset = 4'd10;
        default: prefix_offset = 4'd0;
      endcase
      prefix_shift = (header_log2 == 3'd2) ? 2'd0 : 2'd1;
    end
  end

  wire [3:0] x_prefix;
  wire [2:0] x_suffix;
  wire [1:0] x_suffix_length;
  wire [3:0] y_prefix;
  wire [2:0] y_suffix;
  wire [1:0] y_suffix_length;

  cabac_last_position u_last_x (
    .position      (coded_x),
    .prefix        (x_prefix),
    .suffix        (x_suffix),
    .suffix_length (x_suffix_length)
  );

  cabac_last_position u_last_y (
    .position      (coded_y),
    .prefix        (y_prefix),
    .suffix        (y_suffix),
    .suffix_length (y_suffix_length)
  );

  // active job
  reg  [2:0]   job_kind;
  reg  [1:0]   job_grid;
  reg  [5:0]   job_run_first;
  reg  [5:0]   job_run_last;
  reg  [6:0]   job_present;
  reg  [319:0] job_data;
  reg          job_chroma;
  reg  [1:0]   job_scan;
  reg          job_csbf_bin;
  reg  [7:0]   job_csbf_ctx;
  reg  [3:0]   job_sig_first;
  reg  [3:0]   job_sig_last;
  reg  [15:0]  job_sig;
  reg  [1:0]   job_sig_mode;
  reg  [7:0]   job_sig_plain;
  reg  [4:0]   job_sig_offset;
  reg  [1:0]   job_sig_previous;
  reg          job_sig_origin;
  reg  [2:0]   job_gt1_last;
  reg  [7:0]   job_gt1_bins;
  reg  [1:0]   job_ctx_set;
  reg          job_gt2_bin;
  reg          job_align_enable;
  reg          job_many;
  reg          job_aligned;
  reg  [15:0]  job_remaining;
  reg  [15:0]  job_base_two;
  reg  [15:0]  job_base_three;
  reg  [15:0]  job_sign_code;
  reg  [4:0]   job_sign_count;
  reg  [1:0]   job_stat_index;
  reg          job_persistent;
  reg          job_extended;
  reg  [4:0]   job_range;
  reg  [3:0]   job_x_prefix;
  reg  [3:0]   job_y_prefix;
  reg  [3:0]   job_x_last;
  reg  [3:0]   job_y_last;
  reg  [3:0]   job_prefix_offset;
  reg  [1:0]   job_prefix_shift;
  reg  [2:0]   job_x_suffix;
  reg  [1:0]   job_x_suffix_length;
  reg  [2:0]   job_y_suffix;
  reg  [1:0]   job_y_suffix_length;

  // plan presence of each phase
  reg  [6:0] plan_present;
  reg  [2:0] plan_kind;
  wire [3:0] record_op;

  assign record_op = rec_data[3:0];

  always @* begin
    plan_present = 7'd0;
    plan_kind = JOB_NONE;
    case (rec_kind)
      RECORD_GROUP: begin
        plan_kind = JOB_GROUP;
        plan_present[0] = plan_run_count != 6'd0;
        plan_present[1] = flag_coded;
        plan_present[2] = plan_sig_count != 5'd0;
        plan_present[3] = plan_any;
        plan_present[4] = plan_has_gt2;
        plan_present[5] = plan_any;
      end
      RECORD_HEADER: begin
        plan_kind = JOB_HEADER;
        plan_present[0] = header[9];
        plan_present[1] = header[10];
        plan_present[2] = header[10] & header[11];
        plan_present[3] = 1'b1;
        plan_present[4] = 1'b1;
        plan_present[5] = x_suffix_length != 2'd0;
        plan_present[6] = y_suffix_length != 2'd0;
      end
      RECORD_SYNTAX: begin
        plan_kind = JOB_SYNTAX;
        plan_present[0] = rec_data[15:14] != 2'd0;
      end
      default: begin
        plan_kind = JOB_CONTROL;
        if ((record_op == OP_SLICE_START) | (record_op == OP_ROW_START) | (record_op == OP_CTU_END)) begin
          plan_present[3:0] = 4'b1111;
        end
        plan_present[4] = record_op == OP_ROW_END;
      end
    endcase
  end

  // emitter state
  reg  [2:0] phase;
  reg  [5:0] counter;
  reg  [2:0] sub;
  reg        seen_one;
  reg        first_chunk;
  reg        level_start;
  wire       stat_reload;
  wire       job_done;
  wire       load;

  assign load = rec_valid & ((job_kind == JOB_NONE) | job_done);
  assign rec_ready = load;

  // first present phase
  reg  [2:0] plan_phase;

  always @* begin
    plan_phase = 3'd0;
    for (index = 6; index >= 0; index = index - 1) begin
      if (plan_present[index]) begin
        plan_phase = index[2:0];
      end
    end
  end

  // next present phase after the current one
  reg  [2:0] next_phase;
  reg        next_exists;

  always @* begin
    next_phase = 3'd0;
    next_exists = 1'b0;
    for (index = 6; index >= 0; index = index - 1) begin
      if (job_present[index] & (index > phase)) begin
        next_phase = index[2:0];
        next_exists = 1'b1;
      end
    end
  end

  // output queue, bypass bits left-aligned
  reg  [1:0]          out_count;
  reg                 out_write;
  reg                 out_read;
  reg  [2:0]          out_kind [0:1];
  reg  [7:0]          out_ctx [0:1];
  reg                 out_bin [0:1];
  reg                 out_align [0:1];
  reg  [6:0]          out_number [0:1];
  reg  [RAW_BITS-1:0] out_bits [0:1];
  wire                out_space;
  wire                out_pop;

  assign out_space = out_count != 2'd2;

  // output register, bits right-aligned
  reg                 item_held;
  reg  [2:0]          item_kind_held;
  reg  [7:0]          item_ctx_held;
  reg                 item_bin_held;
  reg                 item_align_held;
  reg  [6:0]          item_count_held;
  reg  [RAW_BITS-1:0] item_bits_held;
  wire [6:0]          head_number;
  wire [RAW_BITS-1:0] head_bits;

  assign out_pop = (out_count != 2'd0) & (~item_held | item_ready);
  assign head_number = out_number[out_read];
  assign head_bits = out_bits[out_read];
  assign item_valid = item_held;
  assign item_kind = item_kind_held;
  assign item_ctx = item_ctx_held;
  assign item_bin = item_bin_held;
  assign item_align = item_align_held;
  assign item_count = item_count_held;
  assign item_bits = item_bits_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      item_held <= 1'b0;
      item_kind_held <= 3'd0;
      item_ctx_held <= 8'd0;
      item_bin_held <= 1'b0;
      item_align_held <= 1'b0;
      item_count_held <= 7'd0;
      item_bits_held <= {RAW_BITS{1'b0}};
    end else if (out_pop) begin
      item_held <= 1'b1;
      item_kind_held <= out_kind[out_read];
      item_ctx_held <= out_ctx[out_read];
      item_bin_held <= out_bin[out_read];
      item_align_held <= out_align[out_read];
      item_count_held <= head_number;
      item_bits_held <= head_bits >> (RAW_BITS - head_number);
    end else if (item_ready) begin
      item_held <= 1'b0;
    end
  end

  // level unit
  wire                chunk_valid;
  wire                chunk_last;
  wire [6:0]          chunk_count;
  wire [RAW_BITS-1:0] chunk_bits;
  wire                chunk_take;
  wire                level_idle;

  cabac_bin_level #(
    .RAW_BITS (RAW_BITS)
  ) u_level (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (level_start),
    .aligned          (job_aligned),
    .coefficients     (job_data),
    .remaining        (job_remaining),
    .base_two         (job_base_two),
    .base_three       (job_base_three),
    .sign_code        (job_sign_code),
    .sign_count       (job_sign_count),
    .stat_index       (job_stat_index),
    .persistent       (job_persistent),
    .extended         (job_extended),
    .transform_range  (job_range),
    .chunk_valid      (chunk_valid),
    .chunk_last       (chunk_last),
    .chunk_count      (chunk_count),
    .chunk_bits       (chunk_bits),
    .chunk_take       (chunk_take),
    .stat_reload      (stat_reload),
    .stat_value       (stat_value),
    .stat_write_valid (stat_write_valid),
    .stat_write_idx   (stat_write_idx),
    .stat_write_data  (stat_write_data),
    .level_idle       (level_idle)
  );

  // coded_sub_block_flag context of a skipped all-zero group
  wire [5:0] run_index;
  wire [2:0] run_x;
  wire [2:0] run_y;
  wire [2:0] run_grid_last;
  wire       run_right;
  wire       run_below;
  wire [7:0] run_context;

  assign run_index = job_run_first - counter;
  assign run_grid_last = (3'd1 << job_grid) - 3'd1;
  assign run_right = (run_x != run_grid_last) & tu_coded[{run_y, run_x + 3'd1}];
  assign run_below = (run_y != run_grid_last) & tu_coded[{run_y + 3'd1, run_x}];
  assign run_context = (job_chroma ? 8'd44 : 8'd42) + {7'd0, run_right | run_below};

  cabac_scan_position u_run_position (
    .size     (job_grid),
    .scan_idx (job_scan),
    .index    (run_index),
    .x        (run_x),
    .y        (run_y)
  );

  // sig_coeff_flag context of the current position
  wire [3:0] sig_position;
  wire [2:0] position_x;
  wire [2:0] position_y;
  wire [2:0] position_sum;
  reg  [3:0] map_context;
  reg  [1:0] neighbour_context;
  reg  [7:0] sig_context;

  assign sig_position = job_sig_first - counter[3:0];
  assign position_sum = position_x + position_y;

  cabac_scan_position u_sig_position (
    .size     (2'd2),
    .scan_idx (job_scan),
    .index    ({2'd0, sig_position}),
    .x        (position_x),
    .y        (position_y)
  );

  always @* begin
    case ({position_y[1:0], position_x[1:0]})
      4'd0: map_context = 4'd0;
      4'd1: map_context = 4'd1;
      4'd2: map_context = 4'd4;
      4'd3: map_context = 4'd5;
      4'd4: map_context = 4'd2;
      4'd5: map_context = 4'd3;
      4'd6: map_context = 4'd4;
      4'd7: map_context = 4'd5;
      4'd8: map_context = 4'd6;
      4'd9: map_context = 4'd6;
      4'd10: map_context = 4'd8;
      4'd11: map_context = 4'd8;
      4'd12: map_context = 4'd7;
      4'd13: map_context = 4'd7;
      default: map_context = 4'd8;
    endcase
    case (job_sig_previous)
      2'd0: neighbour_context = (position_sum == 3'd0) ? 2'd2 : ((position_sum < 3'd3) ? 2'd1 : 2'd0);
      2'd1: neighbour_context = (position_y == 3'd0) ? 2'd2 : ((position_y == 3'd1) ? 2'd1 : 2'd0);
      2'd2: neighbour_context = (position_x == 3'd0) ? 2'd2 : ((position_x == 3'd1) ? 2'd1 : 2'd0);
      default: neighbour_context = 2'd2;
    endcase
    if (job_sig_mode == 2'd2) begin
      sig_context = job_chroma ? 8'd89 : 8'd88;
    end else if (job_sig_mode == 2'd1) begin
      sig_context = job_sig_plain + {4'd0, map_context};
    end else if (job_sig_origin & (sig_position == 4'd0)) begin
      sig_context = job_sig_plain;
    end else begin
      sig_context = job_sig_plain + {3'd0, job_sig_offset} + {6'd0, neighbour_context};
    end
  end

  // greater1 context
  wire [1:0] greater1_context;
  wire [7:0] gt1_context;
  wire [7:0] gt2_context;

  assign greater1_context = seen_one ? 2'd0 : ((counter >= 6'd2) ? 2'd3 : counter[1:0] + 2'd1);
  assign gt1_context = 8'd90 + (job_chroma ? 8'd16 : 8'd0) + {4'd0, job_ctx_set, greater1_context};
  assign gt2_context = 8'd114 + (job_chroma ? 8'd4 : 8'd0) + {6'd0, job_ctx_set};

  // syntax entry, the job data shifts down an entry at a time
  wire [15:0] entry;
  wire [1:0]  entry_type;
  wire [2:0]  entry_last_bin;
  wire        entry_bypass_bin;
  wire        entry_final;
  wire        entry_advance;

  assign entry = job_data[15:0];
  assign entry_type = entry[15:14];
  assign entry_last_bin = entry[10:8];
  assign entry_bypass_bin = entry[{1'b0, entry_last_bin - sub}];
  assign entry_final = job_data[31:30] == 2'd0;
  assign entry_advance = (job_kind == JOB_SYNTAX) & step & ~step_end & ((entry_type != 2'd2) | (sub == entry_last_bin));

  // header prefix bins
  wire [3:0] prefix_step;
  wire [4:0] prefix_context;

  assign prefix_step = counter[3:0] >> job_prefix_shift;
  assign prefix_context = {1'b0, job_prefix_offset} + {1'b0, prefix_step};

  // control phases: 0 drain, 1 request, 2 wait for done, 3 reload statistics, 4 flush
  // Every CTU_END goes to init as CTU_SAVE. Init counts them and saves after the second
  // one of the row when the row start asked for the save.
  wire       control_op_slice;
  wire       control_op_row;

  assign control_op_slice = job_data[3:0] == OP_SLICE_START;
  assign control_op_row = job_data[3:0] == OP_ROW_START;
  assign ctl_valid = (job_kind == JOB_CONTROL) & (phase == 3'd1);
  assign ctl_op = control_op_slice ? 2'd0 : (control_op_row ? 2'd1 : 2'd2);
  assign ctl_data = job_data[23:4];

  // The reload comes a cycle after ctl_done, when init's last statistics write has landed.
  assign stat_reload = (job_kind == JOB_CONTROL) & (phase == 3'd3);

  // one step of the active job
  reg                step;
  reg                step_end;
  reg                push;
  reg  [2:0]         push_kind;
  reg  [7:0]         push_ctx;
  reg                push_bin;
  reg                push_align;
  reg  [6:0]         push_count;
  reg  [RAW_BITS-1:0] push_bits;

  assign chunk_take = (job_kind == JOB_GROUP) & (phase == 3'd5) & out_space & chunk_valid;

  always @* begin
    step = 1'b0;
    step_end = 1'b0;
    push = 1'b0;
    push_kind = ITEM_REGULAR;
    push_ctx = 8'd0;
    push_bin = 1'b0;
    push_align = 1'b0;
    push_count = 7'd1;
    push_bits = {RAW_BITS{1'b0}};
    case (job_kind)
      JOB_GROUP: begin
        case (phase)
          3'd0: begin
            push = out_space;
            push_ctx = run_context;
            step_end = counter == job_run_last;
          end
          3'd1: begin
            push = out_space;
            push_ctx = job_csbf_ctx;
            push_bin = job_csbf_bin;
            step_end = 1'b1;
          end
          3'd2: begin
            push = out_space;
            push_ctx = sig_context;
            push_bin = job_sig[sig_position];
            step_end = counter[3:0] == job_sig_last;
          end
          3'd3: begin
            push = out_space;
            push_ctx = gt1_context;
            push_bin = job_gt1_bins[counter[2:0]];
            step_end = counter[2:0] == job_gt1_last;
          end
          3'd4: begin
            push = out_space;
            push_ctx = gt2_context;
            push_bin = job_gt2_bin;
            step_end = 1'b1;
          end
          default: begin
            push = chunk_take;
            push_kind = ITEM_BYPASS;
            push_align = job_aligned & first_chunk;
            push_count = chunk_count;
            push_bits = chunk_bits;
            step_end = chunk_last;
          end
        endcase
        step = push;
      end
      JOB_HEADER: begin
        push = out_space;
        step = out_space;
        case (phase)
          3'd0: begin
            push_ctx = job_chroma ? 8'd1 : 8'd0;
            push_bin = job_data[7];
            step_end = 1'b1;
          end
          3'd1: begin
            push_ctx = job_chroma ? 8'd3 : 8'd2;
            push_bin = job_data[11];
            step_end = 1'b1;
          end
          3'd2: begin
            push_ctx = job_chroma ? 8'd5 : 8'd4;
            push_bin = job_data[12];
            step_end = 1'b1;
          end
          3'd3: begin
            push_ctx = 8'd6 + {3'd0, prefix_context};
            push_bin = counter[3:0] < job_x_prefix;
            step_end = counter[3:0] == job_x_last;
          end
          3'd4: begin
            push_ctx = 8'd24 + {3'd0, prefix_context};
            push_bin = counter[3:0] < job_y_prefix;
            step_end = counter[3:0] == job_y_last;
          end
          3'd5: begin
            push_kind = ITEM_BYPASS;
            push_bits[RAW_BITS-1] = job_x_suffix[job_x_suffix_length - 2'd1 - counter[1:0]];
            step_end = counter[1:0] == job_x_suffix_length - 2'd1;
          end
          default: begin
            push_kind = ITEM_BYPASS;
            push_bits[RAW_BITS-1] = job_y_suffix[job_y_suffix_length - 2'd1 - counter[1:0]];
            step_end = counter[1:0] == job_y_suffix_length - 2'd1;
          end
        endcase
      end
      JOB_SYNTAX: begin
        if (job_present[0]) begin
          push = out_space;
          step = out_space;
          case (entry_type)
            2'd1: begin
              push_ctx = entry[7:0];
              push_bin = entry[8];
              step_end = entry_final;
            end
            2'd2: begin
              push_kind = ITEM_BYPASS;
              push_bits[RAW_BITS-1] = entry_bypass_bin;
              step_end = entry_final & (sub == entry_last_bin);
            end
            default: begin
              push_kind = ITEM_TERMINATE;
              push_bin = entry[0];
              step_end = entry_final;
            end
          endcase
        end else begin
          step = 1'b1;
          step_end = 1'b1;
        end
      end
      JOB_CONTROL: begin
        case (phase)
          3'd0: begin
            step = (out_count == 2'd0) & ~item_held & level_idle;
            step_end = 1'b1;
          end
          3'd1: begin
            step = ctl_ready;
            step_end = 1'b1;
          end
          3'd2: begin
            step = ctl_done;
            step_end = 1'b1;
          end
          3'd3: begin
            step = 1'b1;
            step_end = 1'b1;
          end
          default: begin
            push = out_space;
            step = out_space;
            push_kind = ITEM_FLUSH;
            step_end = 1'b1;
          end
        endcase
        if (job_present == 7'd0) begin
          step = 1'b1;
          step_end = 1'b1;
        end
      end
      default: begin
        step = 1'b0;
      end
    endcase
  end

  assign job_done = step & step_end & ~next_exists;

  // escapeDataPresent, a cycle after the load since no chunk can leave before then
  reg  [3:0] gt1_ones;
  wire       escape;

  always @* begin
    gt1_ones = 4'd0;
    for (index = 0; index < 8; index = index + 1) begin
      gt1_ones = gt1_ones + {3'd0, job_gt1_bins[index]};
    end
  end

  assign escape = job_many | (gt1_ones > 4'd1) | ((|job_gt1_bins) & job_gt2_bin);

  always @(posedge clk) begin
    if (!rst_n) begin
      job_aligned <= 1'b0;
    end else begin
      job_aligned <= job_align_enable & escape;
    end
  end

  // job sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      job_kind <= JOB_NONE;
      job_present <= 7'd0;
      phase <= 3'd0;
      counter <= 6'd0;
      sub <= 3'd0;
      seen_one <= 1'b0;
      first_chunk <= 1'b0;
      level_start <= 1'b0;
    end else begin
      level_start <= load & (rec_kind == RECORD_GROUP) & plan_any;
      if (load) begin
        job_kind <= plan_kind;
        job_present <= plan_present;
        phase <= plan_phase;
        counter <= 6'd0;
        sub <= 3'd0;
        seen_one <= 1'b0;
        first_chunk <= 1'b1;
      end else if (job_done) begin
        job_kind <= JOB_NONE;
      end else if (step) begin
        if (step_end) begin
          phase <= next_phase;
          counter <= 6'd0;
          sub <= 3'd0;
          seen_one <= 1'b0;
        end else if ((job_kind == JOB_SYNTAX) & (entry_type == 2'd2) & (sub != entry_last_bin)) begin
          sub <= sub + 3'd1;
        end else begin
          counter <= counter + 6'd1;
          sub <= 3'd0;
          if ((job_kind == JOB_GROUP) & (phase == 3'd3)) begin
            seen_one <= seen_one | push_bin;
          end
        end
        if (push & (push_kind == ITEM_BYPASS)) begin
          first_chunk <= 1'b0;
        end
      end
    end
  end

  // job fields
  always @(posedge clk) begin
    if (!rst_n) begin
      job_data <= 320'd0;
      job_grid <= 2'd0;
      job_run_first <= 6'd0;
      job_run_last <= 6'd0;
      job_chroma <= 1'b0;
      job_scan <= 2'd0;
      job_csbf_bin <= 1'b0;
      job_csbf_ctx <= 8'd0;
      job_sig_first <= 4'd0;
      job_sig_last <= 4'd0;
      job_sig <= 16'd0;
      job_sig_mode <= 2'd0;
      job_sig_plain <= 8'd0;
      job_sig_offset <= 5'd0;
      job_sig_previous <= 2'd0;
      job_sig_origin <= 1'b0;
      job_gt1_last <= 3'd0;
      job_gt1_bins <= 8'd0;
      job_ctx_set <= 2'd0;
      job_gt2_bin <= 1'b0;
      job_align_enable <= 1'b0;
      job_many <= 1'b0;
      job_remaining <= 16'd0;
      job_base_two <= 16'd0;
      job_base_three <= 16'd0;
      job_sign_code <= 16'd0;
      job_sign_count <= 5'd0;
      job_stat_index <= 2'd0;
      job_persistent <= 1'b0;
      job_extended <= 1'b0;
      job_range <= 5'd15;
      job_x_prefix <= 4'd0;
      job_y_prefix <= 4'd0;
      job_x_last <= 4'd0;
      job_y_last <= 4'd0;
      job_prefix_offset <= 4'd0;
      job_prefix_shift <= 2'd0;
      job_x_suffix <= 3'd0;
      job_x_suffix_length <= 2'd0;
      job_y_suffix <= 3'd0;
      job_y_suffix_length <= 2'd0;
    end else if (load) begin
      job_data <= rec_data;
      if (rec_kind == RECORD_GROUP) begin
        job_grid <= grid;
        job_run_first <= plan_run_first;
        job_run_last <= plan_run_count - 6'd1;
        job_chroma <= tu_chroma;
        job_scan <= tu_scan;
        job_csbf_bin <= plan_any;
        job_csbf_ctx <= (tu_chroma ? 8'd44 : 8'd42) + {7'd0, right_coded | below_coded};
        job_sig_first <= plan_sig_first;
        job_sig_last <= plan_sig_count[3:0] - 4'd1;
        job_sig <= rec_sig;
        job_sig_mode <= plan_sig_mode;
        job_sig_plain <= plan_sig_plain;
        job_sig_offset <= plan_sig_offset;
        job_sig_previous <= {below_coded, right_coded};
        job_sig_origin <= first_block;
        job_gt1_last <= plan_gt1_count[2:0] - 3'd1;
        job_gt1_bins <= plan_gt1_bins;
        job_ctx_set <= plan_ctx_set;
        job_gt2_bin <= plan_gt2_bin;
        job_align_enable <= slice_align;
        job_many <= plan_many;
        job_remaining <= plan_remaining;
        job_base_two <= plan_base_two;
        job_base_three <= plan_base_three;
        job_sign_code <= plan_sign_code;
        job_sign_count <= plan_sign_count;
        job_stat_index <= tu_stat_index;
        job_persistent <= slice_persistent;
        job_extended <= slice_extended;
        job_range <= slice_range;
      end
      if (rec_kind == RECORD_HEADER) begin
        job_chroma <= header_chroma;
        job_x_prefix <= x_prefix;
        job_y_prefix <= y_prefix;
        job_x_last <= (x_prefix == prefix_max) ? x_prefix - 4'd1 : x_prefix;
        job_y_last <= (y_prefix == prefix_max) ? y_prefix - 4'd1 : y_prefix;
        job_prefix_offset <= prefix_offset;
        job_prefix_shift <= prefix_shift;
        job_x_suffix <= x_suffix;
        job_x_suffix_length <= x_suffix_length;
        job_y_suffix <= y_suffix;
        job_y_suffix_length <= y_suffix_length;
      end
    end else if (entry_advance) begin
      job_data <= {16'd0, job_data[319:16]};
    end
  end

  // TU and slice state, updated as records are planned
  always @(posedge clk) begin
    if (!rst_n) begin
      slice_hiding <= 1'b0;
      slice_align <= 1'b0;
      slice_persistent <= 1'b0;
      slice_extended <= 1'b0;
      slice_skip_context <= 1'b0;
      slice_range <= 5'd15;
      tu_log2 <= 3'd2;
      tu_chroma <= 1'b0;
      tu_stat_index <= 2'd0;
      tu_scan <= 2'd0;
      tu_skip_context <= 1'b0;
      tu_hiding <= 1'b0;
      tu_last_group <= 6'd0;
      tu_last_pos <= 4'd0;
      tu_coded <= 64'd0;
      tu_c1_zero <= 1'b0;
      tu_first <= 1'b0;
      tu_previous <= 6'd0;
    end else if (load) begin
      if ((rec_kind == RECORD_CONTROL) & (record_op == OP_SLICE_START)) begin
        slice_hiding <= rec_data[12];
        slice_align <= rec_data[13];
        slice_persistent <= rec_data[14];
        slice_extended <= rec_data[15];
        slice_skip_context <= rec_data[16];
        slice_range <= rec_data[21:17];
      end
      if (rec_kind == RECORD_HEADER) begin
        tu_log2 <= header_log2;
        tu_chroma <= header_chroma;
        tu_stat_index <= {~header_chroma, header[7] | header[8]};
        tu_scan <= header_scan;
        tu_skip_context <= slice_skip_context & (header[7] | header[8]);
        tu_hiding <= slice_hiding & ~header[8] & ~header[13] & ~header[11];
        tu_last_group <= rec_data[19:14];
        tu_last_pos <= rec_data[23:20];
        tu_coded <= 64'd0;
        tu_c1_zero <= 1'b0;
        tu_first <= 1'b1;
      end
      if (rec_kind == RECORD_GROUP) begin
        tu_coded[{block_y, block_x}] <= plan_coded;
        tu_first <= 1'b0;
        tu_previous <= rec_index;
        if (plan_any) begin
          tu_c1_zero <= plan_has_gt2;
        end
      end
    end
  end

  // output queue
  wire out_push;

  assign out_push = push;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      if (out_push) begin
        out_write <= ~out_write;
      end
      if (out_pop) begin
        out_read <= ~out_read;
      end
      out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
    end
  end

  always @(posedge clk) begin
    if (out_push) begin
      out_kind[out_write] <= push_kind;
      out_ctx[out_write] <= push_ctx;
      out_bin[out_write] <= push_bin;
      out_align[out_write] <= push_align;
      out_number[out_write] <= push_count;
      out_bits[out_write] <= push_bits;
    end
  end

  assign binarizer_idle = (job_kind == JOB_NONE) & (out_count == 2'd0) & ~item_held & level_idle & ~level_start;

endmodule
