// Coefficient buffer wrapper: 256x128 single-port SRAM with a BIST override.
// One access a cycle reaches the macro in fixed priority: a BIST access (bist_active),
// then the intake write, then the scan read. A read returns on rd_data one cycle after
// it is granted and holds until the next read.
module cabac_coef_ram (
  input  wire         clk,
  input  wire         test_enable,

  // BIST override
  input  wire         bist_active,
  input  wire         bist_we,
  input  wire [7:0]   bist_addr,
  input  wire [127:0] bist_wdata,

  // intake write
  input  wire         wr_valid,
  input  wire [7:0]   wr_addr,
  input  wire [127:0] wr_data,

  // scan read
  input  wire         rd_valid,
  output wire         rd_ready,
  input  wire [7:0]   rd_addr,

  // read data, also seen by BIST
  output wire [127:0] rd_data
);

  wire         ram_clock;
  wire         ram_enable;
  wire         ram_write;
  wire [7:0]   ram_address;
  wire [127:0] ram_data;

  // port select, BIST first, then write, then read
  assign rd_ready = ~bist_active & ~wr_valid;
  assign ram_enable = bist_active | wr_valid | rd_valid;
  assign ram_write = bist_active ? bist_we : wr_valid;
  assign ram_address = bist_active ? bist_addr : (wr_valid ? wr_addr : rd_addr);
  assign ram_data = bist_active ? bist_wdata : wr_data;

  // The macro charges clock energy on every edge, so its clock only runs on an access.
  cabac_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (ram_enable),
    .test_enable (test_enable),
    .clk_out     (ram_clock)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clock),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_data),
    .rd_out  (rd_data)
  );

endmodule
