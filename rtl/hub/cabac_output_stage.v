// Register stage with a skid entry, so that ready is a flop and the rate is one word a cycle.
// A word taken while the output is stalled waits in the skid entry, and the input
// ready falls until the skid entry has moved into the main register.
module cabac_output_stage #(
  parameter WIDTH = 68
) (
  input  wire             clk,
  input  wire             reset_n,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg             main_flag;
  reg [WIDTH-2:0] main_word;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire main_free;
  wire take;

  assign main_free = ~main_valid | out_ready;
  assign take = in_valid & ~skid_valid;

  // valid flags
  always @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // framing flag
  // The word's top bit (ssK_last) clears in reset like the valid, so that no control output
  // of the block is unknown once a reset has acted.
  always @(posedge clk) begin
    if (!reset_n) begin
      main_flag <= 1'b0;
    end else if (main_free) begin
      if (skid_valid) begin
        main_flag <= skid_data[WIDTH-1];
      end else if (take) begin
        main_flag <= in_data[WIDTH-1];
      end
    end
  end

  // data
  always @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_word <= skid_data[WIDTH-2:0];
      end else if (take) begin
        main_word <= in_data[WIDTH-2:0];
      end
    end else if (take) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ~skid_valid;
  assign out_valid = main_valid;
  assign out_data = {main_flag, main_word};

endmodule
