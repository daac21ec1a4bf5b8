// Resets, clock gates and isolation of the four engines. rst_n, pwr_sw_rst_n and pwr_iso_en
// each pass a two-flop synchronizer into clk, and the synchronized rst_n is the hub's own
// reset. Engines 2 and 3 stay in reset while either reset is low and for 16 cycles after both
// have risen. Their outputs are clamped to 0 by kit gates driven straight from pwr_iso_en, so
// the clamps hold with or without a clock.
module cabac_power_control #(
  parameter SWITCHED_WIDTH = 304
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      pwr_sw_rst_n,
  input  wire                      pwr_iso_en,
  input  wire                      test_mode,

  input  wire [3:0]                engine_enable,
  input  wire [3:0]                engine_idle,
  input  wire                      bist_active,

  input  wire [SWITCHED_WIDTH-1:0] switched_outputs,
  output wire [SWITCHED_WIDTH-1:0] clamped_outputs,

  output wire                      reset_n,
  output wire [3:0]                engine_reset_n,
  output wire                      isolated,
  output wire [3:0]                engine_clk
);

  localparam [4:0] HOLD_CYCLES = 5'd16;

  wire hub_reset_n;
  wire switched_reset_n;
  wire isolation_seen;
  wire both_released;
  wire [3:0] engine_isolated;

  reg [4:0] hold_count;
  reg [3:0] reset_flags_n;
  reg [3:0] gate_enable;

  // synchronizers
  cabac_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (hub_reset_n)
  );

  cabac_sync u_switched_reset_sync (
    .clk      (clk),
    .data_in  (pwr_sw_rst_n),
    .data_out (switched_reset_n)
  );

  cabac_sync u_isolation_sync (
    .clk      (clk),
    .data_in  (pwr_iso_en),
    .data_out (isolation_seen)
  );

  // engine resets
  assign both_released = hub_reset_n & switched_reset_n;

  always @(posedge clk) begin
    if (!both_released) begin
      hold_count <= 5'd0;
    end else if (hold_count != HOLD_CYCLES) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  always @(posedge clk) begin
    reset_flags_n[0] <= hub_reset_n;
    reset_flags_n[1] <= hub_reset_n;
    reset_flags_n[2] <= both_released & (hold_count == HOLD_CYCLES);
    reset_flags_n[3] <= both_released & (hold_count == HOLD_CYCLES);
  end

  // clock gates, open while an engine is in reset
  assign engine_isolated = {isolation_seen, isolation_seen, 2'b00};

  always @(posedge clk) begin
    gate_enable <= ~reset_flags_n | ((engine_enable | ~engine_idle | {4{bist_active}}) & ~engine_isolated);
  end

  genvar engine;

  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : gen_gate
      cabac_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (gate_enable[engine]),
        .test_enable (test_mode),
        .clk_out     (engine_clk[engine])
      );
    end
  endgenerate

  // isolation clamps on engines 2 and 3
  cabac_clamp #(
    .WIDTH       (SWITCHED_WIDTH),
    .CLAMP_VALUE (0)
  ) u_clamp (
    .isolate  (pwr_iso_en),
    .data_in  (switched_outputs),
    .data_out (clamped_outputs)
  );

  assign reset_n = hub_reset_n;
  assign engine_reset_n = reset_flags_n;
  assign isolated = isolation_seen;

endmodule
