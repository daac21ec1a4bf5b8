// Integrated clock gate wrapper around the library latch-and-gate cell
module cabac_clock_gate (
  input  wire clk_in,
  input  wire enable,
  input  wire test_enable,
  output wire clk_out
);

  ICGx1_ASAP7_75t_R gate_cell (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
