// Binarizer: turns the scan's records into the item stream of one engine. A record is
// planned into the job registers, together with the TU state, as the previous job ends,
// while its coefficients and syntax entries stay in the scan's output register until the
// job no longer needs them. The job then streams one item a cycle (regular bins, bypass
// bins or aligned chunks from the level unit, terminate and flush items), and a control
// record first waits for every earlier item to leave, then runs its operation in init and
// waits for ctl_done.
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
  // The running job reads the TU and slice state directly. It changes only as a header or
  // control record is planned, which happens after the job and its level work are done.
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

  // One table serves both plans, a group's own sub-block and a header's last sub-block,
  // whose number the scan also puts on rec_index. A group job's run of skipped groups
  // uses it too, because no record is planned before that run ends.
  wire [5:0] run_index;
  wire       run_active;
  wire       block_header;
  wire [1:0] block_size;
  wire [1:0] block_scan;
  wire [5:0] block_index;

  assign block_header = (rec_kind == RECORD_HEADER) & ~run_active;
  assign block_size = block_header ? header_grid : grid;
  assign block_scan = block_header ? header_scan : tu_scan;
  assign block_index = run_active ? run_index : rec_index;
  assign last_block_x = block_x;
  assign last_block_y = block_y;

  cabac_scan_position u_block_position (
    .size     (block_size),
    .scan_idx (block_scan),
    .index    (block_index),
    .x        (block_x),
    .y        (block_y)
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
  reg  [5:0]   job_run_first;
  reg  [5:0]   job_run_last;
  reg  [6:0]   job_present;
  reg  [23:0]  job_word;
  reg          job_entry_final;
  reg  [4:0]   job_entry_number;
  reg          job_csbf_bin;
  reg          job_csbf_neighbour;
  reg  [3:0]   job_sig_first;
  reg  [3:0]   job_sig_last;
  reg  [15:0]  job_sig;
  reg  [1:0]   job_sig_previous;
  reg          job_sig_origin;
  reg  [2:0]   job_gt1_last;
  reg  [7:0]   job_gt1_bins;
  reg  [1:0]   job_ctx_set;
  reg          job_gt2_bin;
  reg          job_many;
  reg          job_aligned;
  reg  [15:0]  job_sign_code;
  reg  [4:0]   job_sign_count;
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
          plan_present[2:0] = 3'b101;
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
  wire       job_done;
  wire       load;

  // The scan's output register keeps the record while the job still reads it: a group
  // until the level unit has picked its coefficients, a syntax record until its last
  // entry is current. Everything else is released as it is planned.
  reg        record_held;
  wire       release_at_load;
  wire       release_later;
  wire       level_picking;

  assign load = rec_valid & ~record_held & ((job_kind == JOB_NONE) | job_done);
  assign release_at_load = ((rec_kind == RECORD_GROUP) & ~plan_any) | (rec_kind == RECORD_HEADER) | (rec_kind == RECORD_CONTROL) | ((rec_kind == RECORD_SYNTAX) & ~(plan_present[0] & (rec_data[31:30] != 2'd0)));
  assign rec_ready = (load & release_at_load) | (record_held & release_later);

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

  // output register, bits right-aligned
  // Pushes go straight into it. item_ready comes from a register in the back end, so the
  // step logic can wait on it without a queue in between.
  reg                 item_held;
  reg  [2:0]          item_kind_held;
  reg  [7:0]          item_ctx_held;
  reg                 item_bin_held;
  reg                 item_align_held;
  reg  [6:0]          item_count_held;
  reg  [RAW_BITS-1:0] item_bits_held;
  wire                out_space;

  assign out_space = ~item_held | item_ready;
  assign item_valid = item_held;
  assign item_kind = item_kind_held;
  assign item_ctx = item_ctx_held;
  assign item_bin = item_bin_held;
  assign item_align = item_align_held;
  assign item_count = item_count_held;
  assign item_bits = item_bits_held;

  // level unit
  wire                chunk_valid;
  wire                chunk_last;
  wire [6:0]          chunk_count;
  wire [RAW_BITS-1:0] chunk_bits;
  wire                chunk_take;
  wire                level_idle;

  // The level unit reads the coefficients, the remaining-level map and the base levels
  // straight from the held record and its plan, which stay put until pick_busy falls.
  cabac_bin_level #(
    .RAW_BITS (RAW_BITS)
  ) u_level (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (level_start),
    .aligned          (job_aligned),
    .coefficients     (rec_data),
    .remaining        (plan_remaining),
    .base_two         (plan_base_two),
    .base_three       (plan_base_three),
    .sign_code        (job_sign_code),
    .sign_count       (job_sign_count),
    .stat_index       (tu_stat_index),
    .persistent       (slice_persistent),
    .extended         (slice_extended),
    .transform_range  (slice_range),
    .chunk_valid      (chunk_valid),
    .chunk_last       (chunk_last),
    .chunk_count      (chunk_count),
    .chunk_bits       (chunk_bits),
    .chunk_take       (chunk_take),
    .stat_value       (stat_value),
    .stat_write_valid (stat_write_valid),
    .stat_write_idx   (stat_write_idx),
    .stat_write_data  (stat_write_data),
    .pick_busy        (level_picking),
    .level_idle       (level_idle)
  );

  // coded_sub_block_flag context of a skipped all-zero group, from the plan's position
  // table, which is free while a group job runs through its run
  wire [7:0] run_context;

  assign run_index = job_run_first - counter;
  assign run_active = (job_kind == JOB_GROUP) & (phase == 3'd0);
  assign run_context = (tu_chroma ? 8'd44 : 8'd42) + {7'd0, right_coded | below_coded};

  // sig_coeff_flag context parts, from the TU state and whether this is sub-block 0
  reg  [4:0] sig_offset;
  wire [1:0] sig_mode;

  assign sig_mode = tu_skip_context ? 2'd2 : ((tu_log2 == 3'd2) ? 2'd1 : 2'd0);

  always @* begin
    if (tu_chroma) begin
      sig_offset = (tu_log2 == 3'd3) ? 5'd9 : 5'd12;
    end else if (tu_log2 == 3'd3) begin
      sig_offset = ((tu_scan == 2'd0) ? 5'd9 : 5'd15) + (job_sig_origin ? 5'd0 : 5'd3);
    end else begin
      sig_offset = job_sig_origin ? 5'd21 : 5'd24;
    end
  end

  // sig_coeff_flag context of the current position
  wire [3:0] sig_position;
  wire [2:0] position_x;
  wire [2:0] position_y;
  wire [2:0] position_sum;
  wire [7:0] sig_plain;
  reg  [3:0] map_context;
  reg  [1:0] neighbour_context;
  reg  [7:0] sig_context;

  assign sig_position = job_sig_first - counter[3:0];
  assign position_sum = position_x + position_y;
  assign sig_plain = tu_chroma ? 8'd73 : 8'd46;

  cabac_scan_position u_sig_position (
    .size     (2'd2),
    .scan_idx (tu_scan),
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
    if (sig_mode == 2'd2) begin
      sig_context = tu_chroma ? 8'd89 : 8'd88;
    end else if (sig_mode == 2'd1) begin
      sig_context = sig_plain + {4'd0, map_context};
    end else if (job_sig_origin & (sig_position == 4'd0)) begin
      sig_context = sig_plain;
    end else begin
      sig_context = sig_plain + {3'd0, sig_offset} + {6'd0, neighbour_context};
    end
  end

  // greater1 context
  wire [1:0] greater1_context;
  wire [7:0] gt1_context;
  wire [7:0] gt2_context;

  assign greater1_context = seen_one ? 2'd0 : ((counter >= 6'd2) ? 2'd3 : counter[1:0] + 2'd1);
  assign gt1_context = 8'd90 + (tu_chroma ? 8'd16 : 8'd0) + {4'd0, job_ctx_set, greater1_context};
  assign gt2_context = 8'd114 + (tu_chroma ? 8'd4 : 8'd0) + {6'd0, job_ctx_set};

  // syntax entry, the current one in the job word and the next one from the held record
  reg  [15:0] entry_fetch;
  reg  [1:0]  entry_after;
  wire        entry_fetch_final;
  wire [15:0] entry;
  wire [1:0]  entry_type;
  wire [2:0]  entry_last_bin;
  wire        entry_bypass_bin;
  wire        entry_final;
  wire        entry_advance;

  always @* begin
    entry_fetch = 16'd0;
    entry_after = 2'd0;
    for (index = 0; index < 20; index = index + 1) begin
      if (job_entry_number == index) begin
        entry_fetch = rec_data[16*index +: 16];
      end
    end
    for (index = 0; index < 19; index = index + 1) begin
      if (job_entry_number == index) begin
        entry_after = rec_data[16*index+30 +: 2];
      end
    end
  end

  assign entry_fetch_final = (job_entry_number == 5'd19) | (entry_after == 2'd0);
  assign entry = job_word[15:0];
  assign entry_type = entry[15:14];
  assign entry_last_bin = entry[10:8];
  assign entry_bypass_bin = entry[{1'b0, entry_last_bin - sub}];
  assign entry_final = job_entry_final;
  assign entry_advance = (job_kind == JOB_SYNTAX) & step & ~step_end & ((entry_type != 2'd2) | (sub == entry_last_bin));

  // header prefix bins
  wire [3:0] prefix_step;
  wire [4:0] prefix_context;

  assign prefix_step = counter[3:0] >> job_prefix_shift;
  assign prefix_context = {1'b0, job_prefix_offset} + {1'b0, prefix_step};

  // control phases: 0 drain and request, 2 wait for done, 4 flush
  // Init's last statistics write lands before ctl_done, so the next sub-block can start
  // on the following cycle.
  // Every CTU_END goes to init as CTU_SAVE. Init counts them and saves after the second
  // one of the row when the row start asked for the save.
  wire       control_op_slice;
  wire       control_op_row;

  assign control_op_slice = job_word[3:0] == OP_SLICE_START;
  assign control_op_row = job_word[3:0] == OP_ROW_START;
  assign ctl_valid = (job_kind == JOB_CONTROL) & job_present[0] & (phase == 3'd0) & ~item_held & level_idle;
  assign ctl_op = control_op_slice ? 2'd0 : (control_op_row ? 2'd1 : 2'd2);
  assign ctl_data = job_word[23:4];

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
            push_ctx = (tu_chroma ? 8'd44 : 8'd42) + {7'd0, job_csbf_neighbour};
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
            push_bits = chunk_bits >> (RAW_BITS - chunk_count);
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
            push_ctx = tu_chroma ? 8'd1 : 8'd0;
            push_bin = job_word[7];
            step_end = 1'b1;
          end
          3'd1: begin
            push_ctx = tu_chroma ? 8'd3 : 8'd2;
            push_bin = job_word[11];
            step_end = 1'b1;
          end
          3'd2: begin
            push_ctx = tu_chroma ? 8'd5 : 8'd4;
            push_bin = job_word[12];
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
            push_bits[0] = job_x_suffix[job_x_suffix_length - 2'd1 - counter[1:0]];
            step_end = counter[1:0] == job_x_suffix_length - 2'd1;
          end
          default: begin
            push_kind = ITEM_BYPASS;
            push_bits[0] = job_y_suffix[job_y_suffix_length - 2'd1 - counter[1:0]];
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
              push_bits[0] = entry_bypass_bin;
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
            step = ~item_held & level_idle & ctl_ready;
            step_end = 1'b1;
          end
          3'd2: begin
            step = ctl_done;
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

  assign release_later = ((job_kind == JOB_GROUP) & ~level_start & ~level_picking) | (entry_advance & entry_fetch_final);

  always @(posedge clk) begin
    if (!rst_n) begin
      record_held <= 1'b0;
    end else if (load) begin
      record_held <= ~release_at_load;
    end else if (release_later) begin
      record_held <= 1'b0;
    end
  end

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
      job_aligned <= slice_align & escape;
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
      job_word <= 24'd0;
      job_entry_final <= 1'b0;
      job_entry_number <= 5'd0;
      job_run_first <= 6'd0;
      job_run_last <= 6'd0;
      job_csbf_bin <= 1'b0;
      job_csbf_neighbour <= 1'b0;
      job_sig_first <= 4'd0;
      job_sig_last <= 4'd0;
      job_sig <= 16'd0;
      job_sig_previous <= 2'd0;
      job_sig_origin <= 1'b0;
      job_gt1_last <= 3'd0;
      job_gt1_bins <= 8'd0;
      job_ctx_set <= 2'd0;
      job_gt2_bin <= 1'b0;
      job_many <= 1'b0;
      job_sign_code <= 16'd0;
      job_sign_count <= 5'd0;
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
      job_word <= rec_data[23:0];
      job_entry_final <= rec_data[31:30] == 2'd0;
      job_entry_number <= 5'd1;
      if (rec_kind == RECORD_GROUP) begin
        job_run_first <= plan_run_first;
        job_run_last <= plan_run_count - 6'd1;
        job_csbf_bin <= plan_any;
        job_csbf_neighbour <= right_coded | below_coded;
        job_sig_first <= plan_sig_first;
        job_sig_last <= plan_sig_count[3:0] - 4'd1;
        job_sig <= rec_sig;
        job_sig_previous <= {below_coded, right_coded};
        job_sig_origin <= first_block;
        job_gt1_last <= plan_gt1_count[2:0] - 3'd1;
        job_gt1_bins <= plan_gt1_bins;
        job_ctx_set <= plan_ctx_set;
        job_gt2_bin <= plan_gt2_bin;
        job_many <= plan_many;
        job_sign_code <= plan_sign_code;
        job_sign_count <= plan_sign_count;
      end
      if (rec_kind == RECORD_HEADER) begin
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
      job_word[15:0] <= entry_fetch;
      job_entry_final <= entry_fetch_final;
      job_entry_number <= job_entry_number + 5'd1;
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

  always @(posedge clk) begin
    if (!rst_n) begin
      item_held <= 1'b0;
      item_kind_held <= 3'd0;
      item_ctx_held <= 8'd0;
      item_bin_held <= 1'b0;
      item_align_held <= 1'b0;
      item_count_held <= 7'd0;
      item_bits_held <= {RAW_BITS{1'b0}};
    end else if (push) begin
      item_held <= 1'b1;
      item_kind_held <= push_kind;
      item_ctx_held <= push_ctx;
      item_bin_held <= push_bin;
      item_align_held <= push_align;
      item_count_held <= push_count;
      item_bits_held <= push_bits;
    end else if (item_ready) begin
      item_held <= 1'b0;
    end
  end

  assign binarizer_idle = (job_kind == JOB_NONE) & ~record_held & ~item_held & level_idle & ~level_start;

endmodule
