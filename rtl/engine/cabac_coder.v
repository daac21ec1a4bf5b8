// Arithmetic coder of one engine: the standard's encoder, widened to a whole renormalisation or
// bypass chunk per cycle. An item reads and updates its context in the cycle after the item
// register, range and low change in the next cycle, and the cycle after that hands the bits
// leaving low to the packer. Items are taken only while the packer buffer has room for
// everything in flight, so the pipeline itself never stalls.

module cabac_coder #(
  parameter RAW_BITS = 32,
  parameter BUFFER_DEPTH = 6
) (
  input  wire                clk,
  input  wire                rst_n,

  // item stream
  input  wire                item_valid,
  output wire                item_ready,
  input  wire [2:0]          item_kind,
  input  wire [7:0]          item_ctx,
  input  wire                item_bin,
  input  wire                item_align,
  input  wire [6:0]          item_count,
  input  wire [RAW_BITS-1:0] item_bits,
  input  wire [3:0]          packer_level,
  input  wire                packer_pop,
  input  wire                packer_push,

  // context access
  output wire                access_valid,
  output wire [7:0]          access_index,
  input  wire [6:0]          access_state,
  output wire                update_valid,
  output wire [6:0]          update_state,

  // bits leaving low
  output wire                emit_valid,
  output wire                emit_carry,
  output wire [6:0]          emit_count,
  output wire [RAW_BITS-1:0] emit_bits,
  output wire                emit_flush,
  output wire                emit_settled,

  output wire                coder_idle
);

  localparam KIND_REGULAR = 3'd0;
  localparam KIND_BYPASS = 3'd1;
  localparam KIND_TERMINATE = 3'd2;
  localparam KIND_FLUSH = 3'd3;
  localparam REST_BITS = RAW_BITS - 10;
  localparam [6:0] SHIFT_ALL = RAW_BITS;

  // range table row {q3, q2, q1, q0}
  function [31:0] lps_row;
    input [5:0] state;
    case (state)
      6'd0: lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: lps_row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: lps_row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: lps_row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: lps_row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: lps_row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: lps_row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: lps_row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: lps_row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: lps_row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: lps_row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: lps_row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: lps_row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: lps_row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: lps_row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: lps_row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: lps_row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: lps_row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: lps_row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: lps_row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: lps_row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: lps_row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: lps_row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: lps_row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: lps_row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: lps_row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: lps_row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: lps_row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: lps_row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: lps_row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: lps_row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: lps_row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: lps_row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: lps_row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: lps_row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: lps_row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: lps_row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: lps_row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: lps_row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: lps_row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: lps_row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: lps_row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: lps_row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: lps_row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: lps_row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: lps_row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: lps_row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: lps_row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: lps_row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: lps_row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: lps_row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: lps_row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: lps_row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: lps_row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: lps_row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: lps_row = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
      default: lps_row = 32'd0;
    endcase
  endfunction

  function [5:0] lps_next;
    input [5:0] state;
    case (state)
      6'd0: lps_next = 6'd0;
      6'd1: lps_next = 6'd0;
      6'd2: lps_next = 6'd1;
      6'd3: lps_next = 6'd2;
      6'd4: lps_next = 6'd2;
      6'd5: lps_next = 6'd4;
      6'd6: lps_next = 6'd4;
      6'd7: lps_next = 6'd5;
      6'd8: lps_next = 6'd6;
      6'd9: lps_next = 6'd7;
      6'd10: lps_next = 6'd8;
      6'd11: lps_next = 6'd9;
      6'd12: lps_next = 6'd9;
      6'd13: lps_next = 6'd11;
      6'd14: lps_next = 6'd11;
      6'd15: lps_next = 6'd12;
      6'd16: lps_next = 6'd13;
      6'd17: lps_next = 6'd13;
      6'd18: lps_next = 6'd15;
      6'd19: lps_next = 6'd15;
      6'd20: lps_next = 6'd16;
      6'd21: lps_next = 6'd16;
      6'd22: lps_next = 6'd18;
      6'd23: lps_next = 6'd18;
      6'd24: lps_next = 6'd19;
      6'd25: lps_next = 6'd19;
      6'd26: lps_next = 6'd21;
      6'd27: lps_next = 6'd21;
      6'd28: lps_next = 6'd22;
      6'd29: lps_next = 6'd22;
      6'd30: lps_next = 6'd23;
      6'd31: lps_next = 6'd24;
      6'd32: lps_next = 6'd24;
      6'd33: lps_next = 6'd25;
      6'd34: lps_next = 6'd26;
      6'd35: lps_next = 6'd26;
      6'd36: lps_next = 6'd27;
      6'd37: lps_next = 6'd27;
      6'd38: lps_next = 6'd28;
      6'd39: lps_next = 6'd29;
      6'd40: lps_next = 6'd29;
      6'd41: lps_next = 6'd30;
      6'd42: lps_next = 6'd30;
      6'd43: lps_next = 6'd30;
      6'd44: lps_next = 6'd31;
      6'd45: lps_next = 6'd32;
      6'd46: lps_next = 6'd32;
      6'd47: lps_next = 6'd33;
      6'd48: lps_next = 6'd33;
      6'd49: lps_next = 6'd33;
      6'd50: lps_next = 6'd34;
      6'd51: lps_next = 6'd34;
      6'd52: lps_next = 6'd35;
      6'd53: lps_next = 6'd35;
      6'd54: lps_next = 6'd35;
      6'd55: lps_next = 6'd36;
      6'd56: lps_next = 6'd36;
      6'd57: lps_next = 6'd36;
      6'd58: lps_next = 6'd37;
      6'd59: lps_next = 6'd37;
      6'd60: lps_next = 6'd37;
      6'd61: lps_next = 6'd38;
      6'd62: lps_next = 6'd38;
      6'd63: lps_next = 6'd63;
      default: lps_next = 6'd0;
    endcase
  endfunction

  // renormalising shift of an LPS range
  function [2:0] lps_shift;
    input [7:0] value;
    casez (value)
      8'b1???????: lps_shift = 3'd1;
      8'b01??????: lps_shift = 3'd2;
      8'b001?????: lps_shift = 3'd3;
      8'b0001????: lps_shift = 3'd4;
      8'b00001???: lps_shift = 3'd5;
      8'b000001??: lps_shift = 3'd6;
      default:     lps_shift = 3'd7;
    endcase
  endfunction

  // item register
  reg                hold_valid;
  reg [2:0]          hold_kind;
  reg [7:0]          hold_ctx;
  reg                hold_bin;
  reg                hold_align;
  reg [6:0]          hold_count;
  reg [6:0]          hold_shift;
  reg [RAW_BITS-1:0] hold_bits;

  reg                bin_valid;
  reg                raw_valid;
  reg                room;
  wire [3:0]         in_flight;
  wire               take_item;

  // Admission against packer buffer room. The count of items in flight can only grow by
  // the item taken now, so a registered ready from this cycle's count is safe for the next.
  // The buffer counts as it will stand after this cycle's push and pop, which come late in
  // the cycle, so they only pick between finished compares.
  assign in_flight = {3'd0, hold_valid} + {3'd0, bin_valid} + packer_level + {3'd0, take_item};
  assign item_ready = room;
  assign take_item = item_valid & room;

  always @(posedge clk) begin
    if (!rst_n)
      room <= 1'b0;
    else if (packer_pop && !packer_push)
      room <= (in_flight <= BUFFER_DEPTH);
    else if (packer_push && !packer_pop)
      room <= (in_flight < BUFFER_DEPTH - 1);
    else
      room <= (in_flight < BUFFER_DEPTH);
  end

  always @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= take_item;
  end

  // The data registers of every stage load each cycle, and the valid bits alone say
  // whether they hold an item.
  always @(posedge clk) begin
    hold_kind <= item_kind;
    hold_ctx <= item_ctx;
    hold_bin <= item_bin;
    hold_align <= item_align;
    hold_count <= item_count;
    hold_shift <= (item_kind == KIND_BYPASS) ? SHIFT_ALL - item_count : SHIFT_ALL;
    hold_bits <= item_bits;
  end

  // context fetch and update
  wire                context_mps;
  wire [5:0]          context_pstate;
  wire                fetch_lps;
  wire [31:0]         fetch_range;
  wire [11:0]         fetch_shift;
  wire [5:0]          next_pstate;
  wire                next_mps;
  wire [RAW_BITS-1:0] fetch_bits;
  wire [1:0]          fetch_low_bits;

  assign access_valid = hold_valid;
  assign access_index = hold_ctx;
  assign context_mps = access_state[6];
  assign context_pstate = access_state[5:0];
  assign fetch_lps = hold_bin ^ context_mps;
  assign fetch_range = lps_row(context_pstate);
  assign fetch_shift[2:0] = lps_shift(fetch_range[7:0]);
  assign fetch_shift[5:3] = lps_shift(fetch_range[15:8]);
  assign fetch_shift[8:6] = lps_shift(fetch_range[23:16]);
  assign fetch_shift[11:9] = lps_shift(fetch_range[31:24]);

  assign next_pstate = fetch_lps ? lps_next(context_pstate) : (context_pstate < 6'd62) ? context_pstate + 6'd1 : context_pstate;
  assign next_mps = (fetch_lps && (context_pstate == 6'd0)) ? ~context_mps : context_mps;
  assign update_valid = hold_valid & (hold_kind == KIND_REGULAR);
  assign update_state = {next_mps, next_pstate};

  // Bypass bits, first bin at the top. Other items shift all their bits out, so that the
  // flush reaches the packer with zeros below its last bits.
  assign fetch_bits = hold_bits << hold_shift;
  assign fetch_low_bits[0] = hold_bits[0];
  assign fetch_low_bits[1] = (hold_count > 7'd1) ? hold_bits[1] : 1'b0;

  // fetched bin
  reg  [2:0]          bin_kind;
  reg                 bin_lps;
  reg  [31:0]         bin_range;
  reg  [11:0]         bin_shift;
  reg                 bin_align;
  reg  [6:0]          bin_count;
  reg  [1:0]          bin_low_bits;
  reg  [RAW_BITS-3:0] bin_bits;

  always @(posedge clk) begin
    if (!rst_n)
      bin_valid <= 1'b0;
    else
      bin_valid <= hold_valid;
  end

  always @(posedge clk) begin
    bin_kind <= hold_kind;
    bin_lps <= fetch_lps;
    bin_range <= fetch_range;
    bin_shift <= fetch_shift;
    bin_align <= hold_align;
    bin_count <= hold_count;
    bin_low_bits <= fetch_low_bits;
    bin_bits <= fetch_bits[RAW_BITS-1:2];
  end

  // coder state
  reg  [8:0]  range;
  reg  [9:0]  low;
  reg  [8:0]  next_range;
  reg  [9:0]  next_low;
  reg  [10:0] step_top;
  reg  [6:0]  step_count;

  wire [7:0]  select_lps;
  wire [2:0]  select_shift;
  wire [8:0]  mps_range;
  wire [10:0] lps_low;
  wire [8:0]  lps_range;
  wire [8:0]  bypass_range;
  wire        bypass_single;
  wire [8:0]  single_add;
  wire [9:0]  bypass_add;
  wire [9:0]  bypass_low;
  wire [8:0]  terminate_range;
  wire [10:0] flush_low;

  assign select_lps = bin_range[8 * range[7:6] +: 8];
  assign select_shift = bin_shift[3 * range[7:6] +: 3];
  assign mps_range = range - {1'b0, select_lps};
  assign lps_low = {1'b0, low} + {2'b0, mps_range};
  assign lps_range = {1'b0, select_lps} << select_shift;

  assign bypass_range = bin_align ? 9'd256 : range;
  assign bypass_single = (bin_count == 7'd1);
  assign single_add = bin_low_bits[0] ? bypass_range : 9'd0;
  assign bypass_add = bypass_single ? {1'b0, single_add} : {bin_low_bits, 8'd0};
  assign bypass_low = low << bin_count;

  assign terminate_range = range - 9'd2;
  assign flush_low = {1'b0, low} + {2'b0, terminate_range};

  always @(*) begin
    next_range = range;
    next_low = low;
    step_top = {1'b0, low};
    step_count = 7'd0;
    case (bin_kind)
      KIND_REGULAR: begin
        if (bin_lps) begin
          next_range = lps_range;
          next_low = lps_low[9:0] << select_shift;
          step_top = lps_low;
          step_count = {4'd0, select_shift};
        end
        else if (!mps_range[8]) begin
          next_range = mps_range << 1;
          next_low = low << 1;
          step_count = 7'd1;
        end
        else begin
          next_range = mps_range;
        end
      end
      KIND_BYPASS: begin
        next_range = bypass_range;
        next_low = bypass_low + bypass_add;
        step_count = bin_count;
        if (bypass_single)
          step_top = {1'b0, low} + {3'b0, single_add[8:1]};
        else
          step_top = {1'b0, low} + {3'b0, bin_bits[RAW_BITS-3:RAW_BITS-10]};
      end
      KIND_TERMINATE: begin
        if (!terminate_range[8]) begin
          next_range = terminate_range << 1;
          next_low = low << 1;
          step_count = 7'd1;
        end
        else begin
          next_range = terminate_range;
        end
      end
      KIND_FLUSH: begin
        next_range = 9'd510;
        next_low = 10'd0;
        step_top = flush_low | 11'd1;
        step_count = 7'd10;
      end
      default: begin
        next_range = range;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      range <= 9'd510;
      low <= 10'd0;
    end
    else if (bin_valid) begin
      range <= next_range;
      low <= next_low;
    end
  end

  // bits leaving low, carry on top
  reg  [10:0]         raw_top;
  reg  [REST_BITS-1:0] raw_rest;
  reg  [6:0]          raw_count;
  reg                 raw_flush;

  always @(posedge clk) begin
    if (!rst_n)
      raw_valid <= 1'b0;
    else
      raw_valid <= bin_valid;
  end

  always @(posedge clk) begin
    raw_top <= step_top;
    raw_rest <= bin_bits[RAW_BITS-11:0];
    raw_count <= step_count;
    raw_flush <= (bin_kind == KIND_FLUSH);
  end

  // Bits leaving low go out unmasked below their count. When low + range no longer
  // reaches 1024 no carry can follow, so every bit sent so far is final and the packer may
  // release its held bytes.
  assign emit_valid = raw_valid;
  assign emit_carry = raw_top[10];
  assign emit_count = raw_count;
  assign emit_bits = {raw_top[9:0], raw_rest};
  assign emit_flush = raw_flush;
  assign emit_settled = ({2'd0, low} + {3'd0, range} <= 12'd1024);
  assign coder_idle = ~(hold_valid | bin_valid | raw_valid);

endmodule
