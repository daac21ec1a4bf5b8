// Rice threshold tests on a 20-bit value. above_three is value > 3 << rice when strict,
// else value >= 3 << rice. below_half is 2 * value < 1 << rice.
module cabac_bin_compare (
  input  wire [19:0] level,
  input  wire [4:0]  rice,
  input  wire        strict,
  output wire        above_three,
  output wire        below_half
);

  integer bit_index;

  reg  [19:0] at_rice;
  reg  [19:0] next_rice;
  reg  [19:0] above;
  reg  [19:0] below;
  reg  [20:0] at_or_above;

  always @* begin
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
      at_rice[bit_index] = bit_index == rice;
      next_rice[bit_index] = bit_index == rice + 1;
      above[bit_index] = bit_index >= rice + 2;
      below[bit_index] = bit_index < rice;
    end
    for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin
      at_or_above[bit_index] = bit_index >= rice;
    end
  end

  wire three_up;
  wire rest;

  assign three_up = (|(level & at_rice)) & (|(level & next_rice));
  assign rest = |(level & below);
  assign above_three = (|(level & above)) | (three_up & (rest | ~strict));
  assign below_half = ~|({level, 1'b0} & at_or_above);

endmodule
