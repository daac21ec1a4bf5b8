// Slice init, working-set load and wavefront save of one engine.
// SLICE_INIT runs the 192 init values through a four-stage pipeline and writes each
// finished word into the context store and the working set at once, then clears the
// Rice statistics word. ROW_LOAD fills the working set from the context store or from
// the wavefront input, and CTU_SAVE copies it into the wavefront save. The save offers its
// row tag to the hub until it has been streamed out once to the engine that asks for that row.
module cabac_init (
  input  wire        clk,
  input  wire        rst_n,

  // control from the binarizer
  input  wire        ctl_valid,
  output wire        ctl_ready,
  input  wire [1:0]  ctl_op,
  input  wire [19:0] ctl_data,
  output reg         ctl_done,
  input  wire        backend_idle,

  // working set
  output reg         ctx_load_valid,
  output reg  [5:0]  ctx_load_addr,
  output reg  [27:0] ctx_load_data,
  output reg  [5:0]  ctx_read_addr,
  input  wire [27:0] ctx_read_data,

  // context store
  output wire        store_enable,
  output wire        store_write,
  output wire [5:0]  store_address,
  output wire [27:0] store_write_data,
  input  wire [27:0] store_read_data,

  // wavefront save
  output wire        save_enable,
  output wire        save_write,
  output wire [5:0]  save_address,
  output wire [27:0] save_write_data,
  input  wire [27:0] save_read_data,

  // wavefront input
  output reg         wf_in_req,
  output reg  [11:0] wf_in_row,
  output reg  [1:0]  wf_in_src,
  input  wire        wf_in_valid,
  output reg         wf_in_ready,
  input  wire [27:0] wf_in_data,
  input  wire        wf_in_last,

  // wavefront output
  input  wire        wf_out_req,
  input  wire [11:0] wf_out_row,
  output reg         wf_out_valid,
  input  wire        wf_out_ready,
  output reg  [27:0] wf_out_data,
  output reg         wf_out_last,
  output wire        wf_out_offer,
  output wire [11:0] wf_out_tag,

  // status
  output wire        init_idle,
  output reg         save_unread
);

  localparam [1:0] OP_SLICE_INIT = 2'd0;
  localparam [1:0] OP_ROW_LOAD = 2'd1;
  localparam [1:0] OP_CTU_SAVE = 2'd2;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_INIT = 3'd1;
  localparam [2:0] STATE_STAT = 3'd2;
  localparam [2:0] STATE_LOAD_STORE = 3'd3;
  localparam [2:0] STATE_LOAD_WAVE = 3'd4;
  localparam [2:0] STATE_SAVE_WAIT = 3'd5;
  localparam [2:0] STATE_SAVE = 3'd6;

  localparam [5:0] LAST_WORD = 6'd48;

  reg         working_fresh;
  localparam [5:0] WORD_DONE = 6'd63;

  reg  [2:0]  state;
  reg  [5:0]  word_count;
  reg         finish;

  // slice and row settings
  reg  [5:0]  slice_qp;
  reg  [1:0]  init_type;
  reg  [11:0] row;
  reg         save_read;
  reg  [1:0]  ctu_count;
  reg  [11:0] save_tag;

  wire        accept;
  wire [5:0]  qp_field;

  assign ctl_ready = (state == STATE_IDLE) & backend_idle & ~ctl_done;
  assign accept = ctl_valid & ctl_ready;
  assign qp_field = ctl_data[5:0];
  assign init_idle = (state == STATE_IDLE) & ~ctl_done;

  // init pipeline: ROM, slope and offset, product, state and packing
  reg  [7:0]  issue_index;
  reg         issue_active;

  reg         rom_valid;
  reg  [7:0]  rom_index;
  reg  [7:0]  rom_value;
  wire [7:0]  rom_out;

  reg         term_valid;
  reg  [7:0]  term_index;
  reg  signed [7:0] slope_term;
  reg  signed [4:0] offset_term;

  reg         product_valid;
  reg  [7:0]  product_index;
  reg  signed [9:0]  scaled;
  reg  signed [4:0]  product_offset;

  reg  [20:0] word_low;
  reg         word_valid;
  reg  [5:0]  word_addr;
  reg  [27:0] word_data;

  wire [3:0]  slope_index;
  wire [3:0]  offset_index;
  wire signed [7:0]  slope_base;
  wire signed [4:0]  offset_base;
  wire signed [7:0]  slope_next;
  wire signed [4:0]  offset_next;
  wire signed [6:0]  qp_signed;
  wire signed [13:0] product_next;
  wire signed [10:0] sum;
  wire [6:0]  clipped;
  wire        mps;
  wire [6:0]  context_state;
  wire [1:0]  lane;

  cabac_init_rom u_rom (
    .address    ({init_type, issue_index}),
    .init_value (rom_out)
  );

  assign slope_index = rom_value[7:4];
  assign offset_index = rom_value[3:0];
  assign slope_base = {4'b0000, slope_index};
  assign offset_base = {1'b0, offset_index};
  assign slope_next = slope_base * 8'sd5 - 8'sd45;
  assign offset_next = offset_base - 5'sd2;

  // The product keeps only its bits from 4 up, which is the floor of a division by 16.
  assign qp_signed = {1'b0, slice_qp};
  assign product_next = slope_term * qp_signed;

  // offset_term is the offset of the standard divided by 8, which is exact
  assign sum = {scaled[9], scaled} + {{3{product_offset[4]}}, product_offset, 3'b000};
  assign clipped = (sum < 11'sd1) ? 7'd1 : ((sum > 11'sd126) ? 7'd126 : sum[6:0]);
  assign mps = clipped[6];
  assign context_state = {mps, mps ? clipped[5:0] : ~clipped[5:0]};
  assign lane = product_index[1:0];

  // init issue
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index <= 8'd0;
    end else if (accept && ctl_op == OP_SLICE_INIT) begin
      issue_active <= 1'b1;
      issue_index <= 8'd0;
    end else if (issue_active) begin
      issue_index <= issue_index + 8'd1;
      if (issue_index == 8'd191) begin
        issue_active <= 1'b0;
      end
    end
  end

  // ROM stage
  always @(posedge clk) begin
    if (!rst_n) begin
      rom_valid <= 1'b0;
    end else begin
      rom_valid <= issue_active;
    end
  end

  always @(posedge clk) begin
    rom_index <= issue_index;
    rom_value <= rom_out;
  end

  // slope and offset stage
  always @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= rom_valid;
    end
  end

  always @(posedge clk) begin
    term_index <= rom_index;
    slope_term <= slope_next;
    offset_term <= offset_next;
  end

  // product stage
  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= term_valid;
    end
  end

  always @(posedge clk) begin
    product_index <= term_index;
    scaled <= product_next[13:4];
    product_offset <= offset_term;
  end

  // state and word packing
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= product_valid & (lane == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (product_valid && lane == 2'd0) begin
      word_low[6:0] <= context_state;
    end
    if (product_valid && lane == 2'd1) begin
      word_low[13:7] <= context_state;
    end
    if (product_valid && lane == 2'd2) begin
      word_low[20:14] <= context_state;
    end
  end

  always @(posedge clk) begin
    if (product_valid && lane == 2'd3) begin
      word_addr <= product_index[7:2];
      word_data <= {context_state, word_low};
    end
  end

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ctl_done <= 1'b0;
      slice_qp <= 6'd0;
      init_type <= 2'd0;
      row <= 12'd0;
      save_read <= 1'b0;
      ctu_count <= 2'd0;
      wf_in_req <= 1'b0;
      wf_in_row <= 12'd0;
      wf_in_src <= 2'd0;
    end else begin
      ctl_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            case (ctl_op)
              OP_SLICE_INIT: begin
                slice_qp <= (qp_field > 6'd51) ? 6'd51 : qp_field;
                init_type <= ctl_data[7:6];
                state <= STATE_INIT;
              end
              OP_ROW_LOAD: begin
                row <= ctl_data[11:0];
                save_read <= ctl_data[15];
                ctu_count <= 2'd0;
                if (ctl_data[12]) begin
                  wf_in_req <= 1'b1;
                  wf_in_row <= ctl_data[11:0] - 12'd1;
                  wf_in_src <= ctl_data[14:13];
                  state <= STATE_LOAD_WAVE;
                end else if (working_fresh) begin
                  ctl_done <= 1'b1;
                end else begin
                  state <= STATE_LOAD_STORE;
                end
              end
              OP_CTU_SAVE: begin
                if (ctu_count != 2'd2) begin
                  ctu_count <= ctu_count + 2'd1;
                end
                if (ctu_count == 2'd1 && save_read) begin
                  state <= STATE_SAVE_WAIT;
                end else begin
                  ctl_done <= 1'b1;
                end
              end
              default: begin
                ctl_done <= 1'b1;
              end
            endcase
          end
        end
        STATE_INIT: begin
          if (word_valid && word_addr == 6'd47) begin
            state <= STATE_STAT;
          end
        end
        STATE_STAT: begin
          if (finish) begin
            ctl_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_LOAD_STORE: begin
          if (finish) begin
            ctl_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_LOAD_WAVE: begin
          if (wf_in_valid && wf_in_ready && wf_in_last) begin
            wf_in_req <= 1'b0;
          end
          if (finish) begin
            ctl_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_SAVE_WAIT: begin
          if (!save_unread) begin
            state <= STATE_SAVE;
          end
        end
        STATE_SAVE: begin
          if (finish) begin
            ctl_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // A row start right behind a slice start finds the working set equal to the store, since
  // slice init writes both and no bin has been coded since, so its load from the store is
  // left out. Any item in the back end or a wavefront load ends that.
  always @(posedge clk) begin
    if (!rst_n) begin
      working_fresh <= 1'b0;
    end else if (state == STATE_STAT && finish) begin
      working_fresh <= 1'b1;
    end else if (!backend_idle || state == STATE_LOAD_WAVE) begin
      working_fresh <= 1'b0;
    end
  end

  // word sequencing for load and save
  reg         fetch_valid;
  reg  [5:0]  fetch_addr;
  reg         wave_valid;
  reg  [27:0] wave_data;
  reg         wave_last;
  reg         read_valid;
  reg         copy_valid;
  reg  [5:0]  copy_addr;
  reg  [27:0] copy_data;

  wire        sequencing;
  wire        last_issue;

  assign sequencing = (state == STATE_LOAD_STORE) | (state == STATE_SAVE);
  assign last_issue = sequencing & (word_count == LAST_WORD);

  always @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 6'd0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (state == STATE_IDLE) begin
        word_count <= 6'd0;
      end else if (sequencing && word_count != WORD_DONE) begin
        word_count <= last_issue ? WORD_DONE : word_count + 6'd1;
      end else if (state == STATE_LOAD_WAVE && wave_valid) begin
        word_count <= word_count + 6'd1;
      end
      if (state == STATE_STAT) begin
        finish <= 1'b1;
      end
      if (state == STATE_LOAD_STORE && fetch_valid && fetch_addr == LAST_WORD) begin
        finish <= 1'b1;
      end
      if (state == STATE_LOAD_WAVE && wave_valid && wave_last) begin
        finish <= 1'b1;
      end
      if (state == STATE_SAVE && copy_valid && copy_addr == LAST_WORD) begin
        finish <= 1'b1;
      end
    end
  end

  // store read in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= (state == STATE_LOAD_STORE) & (word_count != WORD_DONE);
    end
  end

  always @(posedge clk) begin
    fetch_addr <= word_count;
  end

  // wavefront input register
  always @(posedge clk) begin
    if (!rst_n) begin
      wf_in_ready <= 1'b0;
      wave_valid <= 1'b0;
    end else begin
      wf_in_ready <= (state == STATE_LOAD_WAVE) & wf_in_req & ~(wf_in_valid & wf_in_ready & wf_in_last);
      wave_valid <= wf_in_valid & wf_in_ready;
    end
  end

  always @(posedge clk) begin
    wave_data <= wf_in_data;
    wave_last <= wf_in_last;
  end

  // working set read for the save
  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_read_addr <= 6'd0;
      read_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      ctx_read_addr <= (state == STATE_SAVE) ? word_count : 6'd0;
      read_valid <= (state == STATE_SAVE) & (word_count != WORD_DONE);
      copy_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    copy_addr <= ctx_read_addr;
    copy_data <= ctx_read_data;
  end

  // working set load
  wire statistics_clear;

  assign statistics_clear = (state == STATE_STAT) & ~finish;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_load_valid <= 1'b0;
    end else begin
      ctx_load_valid <= word_valid | statistics_clear | fetch_valid | wave_valid;
    end
  end

  always @(posedge clk) begin
    if (word_valid) begin
      ctx_load_addr <= word_addr;
      ctx_load_data <= word_data;
    end else if (statistics_clear) begin
      ctx_load_addr <= LAST_WORD;
      ctx_load_data <= 28'd0;
    end else if (fetch_valid) begin
      ctx_load_addr <= fetch_addr;
      ctx_load_data <= store_read_data;
    end else begin
      ctx_load_addr <= word_count;
      ctx_load_data <= wave_data;
    end
  end

  // context store port
  wire store_init_write;

  assign store_init_write = word_valid | statistics_clear;
  assign store_enable = store_init_write | ((state == STATE_LOAD_STORE) & (word_count != WORD_DONE));
  assign store_write = store_init_write;
  assign store_address = word_valid ? word_addr : (statistics_clear ? LAST_WORD : word_count);
  assign store_write_data = word_valid ? word_data : 28'd0;

  // save tag and read-out state
  reg         stream_active;
  reg         stream_issued;
  reg  [5:0]  stream_addr;
  reg         stream_waiting;
  reg         stream_waiting_last;
  reg         request_valid;
  reg  [11:0] request_row;

  wire        stream_issue;
  wire        stream_consume;
  wire        stream_end;

  assign stream_issue = stream_active & ~stream_issued & ~stream_waiting;
  assign stream_consume = stream_waiting & (~wf_out_valid | wf_out_ready);
  assign stream_end = wf_out_valid & wf_out_ready & wf_out_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_row <= 12'd0;
    end else begin
      request_valid <= wf_out_req;
      request_row <= wf_out_row;
    end
  end

  assign wf_out_offer = save_unread;
  assign wf_out_tag = save_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      save_unread <= 1'b0;
      save_tag <= 12'd0;
    end else if (state == STATE_SAVE && copy_valid && copy_addr == LAST_WORD) begin
      save_unread <= 1'b1;
      save_tag <= row;
    end else if (stream_end) begin
      save_unread <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_issued <= 1'b0;
      stream_addr <= 6'd0;
      stream_waiting <= 1'b0;
      stream_waiting_last <= 1'b0;
    end else begin
      if (stream_end) begin
        stream_active <= 1'b0;
      end else if (!stream_active && save_unread && request_valid && request_row == save_tag) begin
        stream_active <= 1'b1;
        stream_issued <= 1'b0;
        stream_addr <= 6'd0;
      end else if (stream_issue) begin
        stream_addr <= stream_addr + 6'd1;
        if (stream_addr == LAST_WORD) begin
          stream_issued <= 1'b1;
        end
      end
      if (stream_issue) begin
        stream_waiting <= 1'b1;
        stream_waiting_last <= (stream_addr == LAST_WORD);
      end else if (stream_consume) begin
        stream_waiting <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wf_out_valid <= 1'b0;
      wf_out_last <= 1'b0;
    end else if (stream_consume) begin
      wf_out_valid <= 1'b1;
      wf_out_last <= stream_waiting_last;
    end else if (wf_out_ready) begin
      wf_out_valid <= 1'b0;
      wf_out_last <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (stream_consume) begin
      wf_out_data <= save_read_data;
    end
  end

  // wavefront save port
  assign save_enable = (copy_valid & (state == STATE_SAVE)) | stream_issue;
  assign save_write = copy_valid & (state == STATE_SAVE);
  assign save_address = save_write ? copy_addr : stream_addr;
  assign save_write_data = copy_data;

endmodule
