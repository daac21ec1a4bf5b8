// One picked coefficient: its magnitude form and base level. For a negative coefficient
// the complement is used, which is the level less one.
module cabac_bin_select (
  input  wire [15:0]  pick,
  input  wire [319:0] coefficients,
  input  wire [15:0]  base_two,
  input  wire [15:0]  base_three,
  output wire [19:0]  magnitude,
  output wire         negative,
  output wire [1:0]   base_less_one
);

  integer n;

  reg  [19:0] picked;
  reg         two;
  reg         three;

  always @* begin
    picked = 20'd0;
    two = 1'b0;
    three = 1'b0;
    for (n = 0; n < 16; n = n + 1) begin
      picked = picked | (coefficients[20*n +: 20] & {20{pick[n]}});
      two = two | (base_two[n] & pick[n]);
      three = three | (base_three[n] & pick[n]);
    end
  end

  assign negative = picked[19];
  assign magnitude = negative ? ~picked : picked;
  assign base_less_one = three ? 2'd2 : (two ? 2'd1 : 2'd0);

endmodule
