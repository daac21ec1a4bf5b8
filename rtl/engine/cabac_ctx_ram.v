// 64x28 SRAM wrapper with an access-gated clock and a BIST override
module cabac_ctx_ram (
  input  wire        clk,
  input  wire        test_enable,

  input  wire        access_enable,
  input  wire        write_enable,
  input  wire [5:0]  address,
  input  wire [27:0] write_data,
  output wire [27:0] read_data,

  input  wire        bist_active,
  input  wire        bist_we,
  input  wire [5:0]  bist_addr,
  input  wire [27:0] bist_wdata
);

  wire        ram_clock;
  wire        ram_enable;
  wire        ram_write;
  wire [5:0]  ram_address;
  wire [27:0] ram_data;

  // port select, BIST first
  assign ram_enable = bist_active | access_enable;
  assign ram_write = bist_active ? bist_we : write_enable;
  assign ram_address = bist_active ? bist_addr : address;
  assign ram_data = bist_active ? bist_wdata : write_data;

  // The macro charges clock energy on every edge, so its clock only runs on an access.
  cabac_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (ram_enable),
    .test_enable (test_enable),
    .clk_out     (ram_clock)
  );

  fakeram7_64x28 u_ram (
    .clk     (ram_clock),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_data),
    .rd_out  (read_data)
  );

endmodule
