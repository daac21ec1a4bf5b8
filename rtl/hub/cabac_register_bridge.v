// Carries register accesses from the reg_clk port into clk with a four-phase handshake.
// The port side captures the address and data and raises a request level, which is
// synchronized into clk. The clk side performs the access once, holds the read data and
// raises an acknowledge level, which is synchronized back and closes the handshake.
// Address, data and the registered read data are held while the levels cross, and are never
// reset, so a reset of one side alone cannot change what the other side is reading.
module cabac_register_bridge (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  input  wire        clk,
  input  wire        reset_n,
  output wire        access_valid,
  output wire        access_write,
  output wire [7:0]  access_addr,
  output wire [31:0] access_wdata,
  input  wire [31:0] access_rdata
);

  wire port_reset_n;
  wire acknowledge_seen;
  wire request_seen;
  wire start;
  wire port_settled;
  wire clk_settled;

  reg        busy;
  reg        acknowledge_level;
  reg [4:0]  clk_settle;
  reg [1:0]  port_settle;

  reg        request_level;
  reg        ack;
  reg [31:0] rdata;
  reg        hold_write;
  reg [7:0]  hold_addr;
  reg [31:0] hold_wdata;

  // port side, in reg_clk
  cabac_sync u_port_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (port_reset_n)
  );

  // A port reset drops reg_ack and the request level. A request that had already risen is
  // still performed once in clk and its acknowledge is ignored, and a request still held
  // after the reset is taken as a new access. The port waits three cycles after its reset
  // and then for the acknowledge to be low, so that an acknowledge of the old request is
  // never taken for a new one. The three cycles hold while clk is at least four times as
  // fast as reg_clk.
  always @(posedge reg_clk) begin
    if (!port_reset_n) begin
      port_settle <= 2'd0;
    end else if (!port_settled) begin
      port_settle <= port_settle + 2'd1;
    end
  end

  assign port_settled = (port_settle == 2'd3);
  assign start = reg_req & ~acknowledge_seen & port_settled;

  // four-phase handshake, port side
  always @(posedge reg_clk) begin
    if (!port_reset_n) begin
      request_level <= 1'b0;
      ack <= 1'b0;
    end else if (!request_level && !ack) begin
      request_level <= start;
    end else if (request_level) begin
      request_level <= ~acknowledge_seen;
      ack <= acknowledge_seen;
    end else begin
      ack <= reg_req;
    end
  end

  always @(posedge reg_clk) begin
    if (!port_reset_n) begin
      rdata <= 32'd0;
    end else if (request_level && acknowledge_seen) begin
      rdata <= access_rdata;
    end
  end

  always @(posedge reg_clk) begin
    if (!request_level && !ack && start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack;
  assign reg_rdata = rdata;

  // register side, in clk
  cabac_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  cabac_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // A clk reset drops busy and the acknowledge level, and returns the registers to their
  // reset values. An access not yet acknowledged at the port is performed again after the
  // reset. The clk side waits 32 cycles after its reset first, so a cut-short acknowledge
  // has either been taken by the port, with read data that is still held, or been missed.
  always @(posedge clk) begin
    if (!reset_n) begin
      clk_settle <= 5'd0;
    end else if (!clk_settled) begin
      clk_settle <= clk_settle + 5'd1;
    end
  end

  assign clk_settled = (clk_settle == 5'd31);
  assign access_valid = reset_n & clk_settled & request_seen & ~busy & ~acknowledge_level;

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      acknowledge_level <= 1'b0;
    end else if (busy) begin
      busy <= 1'b0;
      acknowledge_level <= 1'b1;
    end else if (access_valid) begin
      busy <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

endmodule
