// last_sig_coeff prefix and suffix of one coordinate (0..31)
module cabac_last_position (
  input  wire [4:0] position,
  output reg  [3:0] prefix,
  output reg  [2:0] suffix,
  output reg  [1:0] suffix_length
);

  always @* begin
    if (position[4]) begin
      prefix = 4'd8 + {3'd0, position[3]};
      suffix = position[2:0];
      suffix_length = 2'd3;
    end else if (position[3]) begin
      prefix = 4'd6 + {3'd0, position[2]};
      suffix = {1'b0, position[1:0]};
      suffix_length = 2'd2;
    end else if (position[2]) begin
      prefix = 4'd4 + {3'd0, position[1]};
      suffix = {2'd0, position[0]};
      suffix_length = 2'd1;
    end else begin
      prefix = {2'd0, position[1:0]};
      suffix = 3'd0;
      suffix_length = 2'd0;
    end
  end

endmodule
