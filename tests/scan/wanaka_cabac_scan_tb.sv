// Shift check of the top's chains, those through the engines included

module wanaka_cabac_scan_tb;

  wire        clock;
  wire        scan_enable;
  wire        test_mode;
  wire [11:0] scan_in;
  wire [11:0] scan_out;

  scan_shift #(
    .CHAINS (12)
  ) u_shift (
    .clock       (clock),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks shift together, and the isolation clamps pass engines 2 and 3.
  wanaka_cabac u_dut (
    .clk        (clock),
    .reg_clk    (clock),
    .pwr_iso_en (1'b0),
    .scan_en    (scan_enable),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
