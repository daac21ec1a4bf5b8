// Memory BIST collar of one engine.
// Each hub command is registered and then drives the BIST port of the SRAM it names,
// with the background bit replicated over the word. A read is compared in the next
// cycle, when its data is out of the macro, and a mismatch sets that SRAM's sticky fail
// flag. A clear travels down the same two stages, so it also drops the result of any
// read issued before it.
module cabac_bist_collar (
  input  wire         clk,
  input  wire         rst_n,

  // commands from the hub
  input  wire         bist_valid,
  input  wire [1:0]   bist_op,
  input  wire [1:0]   bist_sram,
  input  wire [7:0]   bist_addr,
  input  wire         bist_data,
  output reg  [2:0]   bist_fail,

  // coefficient buffer
  output wire         coef_bist_active,
  output wire         coef_bist_we,
  output wire [7:0]   coef_bist_addr,
  output wire [127:0] coef_bist_wdata,
  input  wire [127:0] coef_read_data,

  // context store
  output wire         store_bist_active,
  output wire         store_bist_we,
  output wire [5:0]   store_bist_addr,
  output wire [27:0]  store_bist_wdata,
  input  wire [27:0]  store_read_data,

  // wavefront save
  output wire         save_bist_active,
  output wire         save_bist_we,
  output wire [5:0]   save_bist_addr,
  output wire [27:0]  save_bist_wdata,
  input  wire [27:0]  save_read_data
);

  localparam [1:0] OP_CLEAR = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_READ = 2'd2;

  // command register
  reg        command_valid;
  reg  [1:0] command_op;
  reg  [1:0] command_sram;
  reg  [7:0] command_addr;
  reg        command_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op <= OP_CLEAR;
      command_sram <= 2'd0;
      command_addr <= 8'd0;
      command_data <= 1'b0;
    end else begin
      command_valid <= bist_valid;
      command_op <= bist_op;
      command_sram <= bist_sram;
      command_addr <= bist_addr;
      command_data <= bist_data;
    end
  end

  // access
  wire       access;
  wire       command_write;
  wire [2:0] select;

  assign access = command_valid & ((command_op == OP_WRITE) | (command_op == OP_READ));
  assign command_write = command_op == OP_WRITE;
  assign select[0] = access & (command_sram == 2'd0);
  assign select[1] = access & (command_sram == 2'd1);
  assign select[2] = access & (command_sram == 2'd2);

  assign coef_bist_active = select[0];
  assign coef_bist_we = command_write;
  assign coef_bist_addr = command_addr;
  assign coef_bist_wdata = {128{command_data}};

  assign store_bist_active = select[1];
  assign store_bist_we = command_write;
  assign store_bist_addr = command_addr[5:0];
  assign store_bist_wdata = {28{command_data}};

  assign save_bist_active = select[2];
  assign save_bist_we = command_write;
  assign save_bist_addr = command_addr[5:0];
  assign save_bist_wdata = {28{command_data}};

  // compare stage
  reg  [2:0] compare_select;
  reg        compare_clear;
  reg        compare_expect;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_select <= 3'd0;
      compare_clear <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      compare_select <= select & {3{command_op == OP_READ}};
      compare_clear <= command_valid & (command_op == OP_CLEAR);
      compare_expect <= command_data;
    end
  end

  wire [2:0] mismatch;

  assign mismatch[0] = compare_select[0] & (|(coef_read_data ^ {128{compare_expect}}));
  assign mismatch[1] = compare_select[1] & (|(store_read_data ^ {28{compare_expect}}));
  assign mismatch[2] = compare_select[2] & (|(save_read_data ^ {28{compare_expect}}));

  // sticky flags
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 3'd0;
    end else if (compare_clear) begin
      bist_fail <= 3'd0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
