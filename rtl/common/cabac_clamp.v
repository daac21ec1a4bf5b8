// Isolation clamp of kit cells, one cell per bit
module cabac_clamp #(
  parameter WIDTH = 1,
  parameter CLAMP_VALUE = 0
) (
  input  wire             isolate,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  genvar bit_index;

  generate
    if (CLAMP_VALUE == 0) begin : gen_low
      wire pass;

      INVx1_ASAP7_75t_R u_invert (
        .A (isolate),
        .Y (pass)
      );

      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : gen_bit
        AND2x2_ASAP7_75t_R u_cell (
          .A (data_in[bit_index]),
          .B (pass),
          .Y (data_out[bit_index])
        );
      end
    end else begin : gen_high
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : gen_bit
        OR2x2_ASAP7_75t_R u_cell (
          .A (data_in[bit_index]),
          .B (isolate),
          .Y (data_out[bit_index])
        );
      end
    end
  endgenerate

endmodule
