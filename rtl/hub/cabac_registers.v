// Control and status registers in clk. An access from the bridge is decoded in one cycle and
// its read data is registered, so it is ready in the cycle after access_valid. Writes return
// zero as read data.
module cabac_registers (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        access_valid,
  input  wire        access_write,
  input  wire [7:0]  access_addr,
  input  wire [31:0] access_wdata,
  output wire [31:0] access_rdata,

  output wire [3:0]  engine_enable,
  output wire        bist_start,

  input  wire [3:0]  engine_idle,
  input  wire [3:0]  engine_in_reset,
  input  wire        switched_isolated,
  input  wire        bist_busy,
  input  wire        bist_done,
  input  wire [11:0] bist_fail,
  input  wire [11:0] bist_tested,
  input  wire [63:0] dropped_count,
  input  wire [63:0] engine_rows
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CONTROL = 8'h01;
  localparam [7:0] ADDR_STATUS = 8'h02;
  localparam [7:0] ADDR_BIST_RESULT = 8'h03;
  localparam [7:0] ADDR_BIST_TESTED = 8'h04;
  localparam [7:0] ADDR_DROPPED_0 = 8'h08;
  localparam [7:0] ADDR_DROPPED_1 = 8'h09;
  localparam [7:0] ADDR_DROPPED_2 = 8'h0A;
  localparam [7:0] ADDR_DROPPED_3 = 8'h0B;
  localparam [7:0] ADDR_ROWS_0 = 8'h0C;
  localparam [7:0] ADDR_ROWS_1 = 8'h0D;
  localparam [7:0] ADDR_ROWS_2 = 8'h0E;
  localparam [7:0] ADDR_ROWS_3 = 8'h0F;
  localparam [7:0] ADDR_SCRATCH = 8'h10;

  reg [3:0]  enable;
  reg        start;
  reg [31:0] scratch;
  reg [31:0] read_data;
  reg [31:0] read_value;

  wire write = access_valid & access_write;

  // Every powered engine is enabled by a reset, so engines 2 and 3 start disabled when
  // isolation is on as the reset ends.
  always @(posedge clk) begin
    if (!reset_n) begin
      enable <= {~switched_isolated, ~switched_isolated, 2'b11};
      scratch <= 32'd0;
    end else if (write) begin
      if (access_addr == ADDR_CONTROL) begin
        enable <= access_wdata[3:0];
      end
      if (access_addr == ADDR_SCRATCH) begin
        scratch <= access_wdata;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= write & (access_addr == ADDR_CONTROL) & access_wdata[8];
    end
  end

  // read decode
  always @(*) begin
    case (access_addr)
      ADDR_ID:          read_value = 32'h5743_4142;
      ADDR_CONTROL:     read_value = {28'd0, enable};
      ADDR_STATUS:      read_value = {21'd0, bist_done, bist_busy, switched_isolated, engine_in_reset, engine_idle};
      ADDR_BIST_RESULT: read_value = {20'd0, bist_fail};
      ADDR_BIST_TESTED: read_value = {20'd0, bist_tested};
      ADDR_DROPPED_0:   read_value = {16'd0, dropped_count[15:0]};
      ADDR_DROPPED_1:   read_value = {16'd0, dropped_count[31:16]};
      ADDR_DROPPED_2:   read_value = {16'd0, dropped_count[47:32]};
      ADDR_DROPPED_3:   read_value = {16'd0, dropped_count[63:48]};
      ADDR_ROWS_0:      read_value = {16'd0, engine_rows[15:0]};
      ADDR_ROWS_1:      read_value = {16'd0, engine_rows[31:16]};
      ADDR_ROWS_2:      read_value = {16'd0, engine_rows[47:32]};
      ADDR_ROWS_3:      read_value = {16'd0, engine_rows[63:48]};
      ADDR_SCRATCH:     read_value = scratch;
      default:          read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_write ? 32'd0 : read_value;
    end
  end

  assign access_rdata = read_data;
  assign engine_enable = enable;
  assign bist_start = start;

endmodule
