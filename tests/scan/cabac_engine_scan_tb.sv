// Shift check of the engine's chains

module cabac_engine_scan_tb;

  wire       clock;
  wire       scan_enable;
  wire       test_mode;
  wire [1:0] scan_in;
  wire [1:0] scan_out;

  scan_shift #(
    .CHAINS (2)
  ) u_shift (
    .clock       (clock),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  cabac_engine u_dut (
    .clk       (clock),
    .scan_en   (scan_enable),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
