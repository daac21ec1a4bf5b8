// Binarization of one coeff_abs_level_remaining value with Rice parameter rice: a TR
// prefix with cMax 4 << rice, then an EGk suffix of order rice + 1, or the limited EGk
// escape when extended precision is on. Two register stages, and the code leaves
// left-aligned in 48 bits with its length, formed from the second stage.
module cabac_bin_code (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire        clear,

  input  wire        in_valid,
  input  wire [19:0] value,
  input  wire [4:0]  rice,
  input  wire        extended,
  input  wire [4:0]  transform_range,

  output wire        out_valid,
  output wire [47:0] code,
  output wire [5:0]  length,
  output wire        busy
);

  integer bit_index;

  // escape split
  reg  [19:0] above;
  reg  [19:0] at_rice;
  reg  [19:0] two_step;
  wire [4:0]  prefix_limit;

  assign prefix_limit = 5'd28 - transform_range;

  always @* begin
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
      above[bit_index] = bit_index >= rice + 2;
      at_rice[bit_index] = bit_index == rice;
      two_step[bit_index] = bit_index == rice + 1;
    end
  end

  reg         split_valid;
  reg         split_escape;
  reg  [1:0]  split_quotient;
  reg  [19:0] split_offset;
  reg  [4:0]  split_rice;

  always @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_escape <= 1'b0;
      split_quotient <= 2'd0;
      split_offset <= 20'd0;
      split_rice <= 5'd0;
    end else if (clear) begin
      split_valid <= 1'b0;
    end else if (enable) begin
      split_valid <= in_valid;
      split_escape <= |(value & above);
      split_quotient[0] <= |(value & at_rice);
      split_quotient[1] <= |(value & two_step);
      split_offset <= value - two_step;
      split_rice <= rice;
    end
  end

  // The offset keeps the value's bits below rice + 1, so the TR suffix comes from it.
  reg  [19:0] low_mask;
  wire [19:0] split_low;

  always @* begin
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
      low_mask[bit_index] = bit_index < split_rice;
    end
  end

  assign split_low = split_offset & low_mask;

  // limited escape: the offset less 2^(maxPrefixExtLen + rice + 1)
  reg  [20:0] limit_step;
  wire [5:0]  limit_exponent;
  wire [20:0] split_limited;

  assign limit_exponent = {1'b0, prefix_limit} + {1'b0, split_rice} + 6'd1;

  always @* begin
    for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin
      limit_step[bit_index] = bit_index == limit_exponent;
    end
  end

  assign split_limited = {1'b0, split_offset} - limit_step;

  // prefix and tail fields
  reg  [4:0]  offset_length;
  reg  [19:0] offset_top;
  reg  [5:0]  prefix_length;
  reg  [5:0]  tail_length;
  reg  [19:0] tail;
  wire [5:0]  escape_ones;
  wire        limited_case;

  always @* begin
    offset_length = 5'd0;
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
      if (split_offset[bit_index]) begin
        offset_length = bit_index[4:0] + 5'd1;
      end
    end
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
      offset_top[bit_index] = bit_index + 1 == offset_length;
    end
  end

  // escape: 4 + j ones where the offset value has rice + 2 + j bits
  assign escape_ones = {1'b0, offset_length} - {1'b0, split_rice} + 6'd2;
  assign limited_case = extended & ({1'b0, offset_length} + {1'b0, transform_range} >= 6'd30 + {1'b0, split_rice});

  always @* begin
    if (!split_escape) begin
      prefix_length = {4'd0, split_quotient};
      tail_length = {1'b0, split_rice} + 6'd1;
      tail = split_low;
    end else if (limited_case) begin
      prefix_length = {1'b0, prefix_limit} + 6'd4;
      tail_length = {1'b0, transform_range};
      tail = split_limited[19:0];
    end else begin
      prefix_length = escape_ones;
      tail_length = {1'b0, offset_length};
      tail = split_offset & ~offset_top;
    end
  end

  reg         field_valid;
  reg  [5:0]  field_length;
  reg  [5:0]  field_tail_length;
  reg  [19:0] field_tail;

  always @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_length <= 6'd0;
      field_tail_length <= 6'd0;
      field_tail <= 20'd0;
    end else if (clear) begin
      field_valid <= 1'b0;
    end else if (enable) begin
      field_valid <= split_valid;
      field_length <= prefix_length + tail_length;
      field_tail_length <= tail_length;
      field_tail <= tail;
    end
  end

  // code, right-aligned, then moved to the top
  reg  [47:0] ones;
  wire [47:0] code_right;

  always @* begin
    for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
      ones[bit_index] = (bit_index < field_length) & (bit_index >= field_tail_length);
    end
  end

  assign code_right = ones | {28'd0, field_tail};
  assign out_valid = field_valid;
  assign length = field_length;
  assign code = code_right << (6'd48 - field_length);
  assign busy = split_valid | field_valid;

endmodule
