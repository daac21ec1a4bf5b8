// Behavioural model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Simulation-only fault for BIST runs. +sram_fault=NAME[,NAME...] (for example
  // u_engine_1.u_coef_ram) holds bit 0 of word 255 at 0 in each instance whose path ends in
  // NAME.u_ram. The engine uses no word above 254 in operation, so only BIST reads it.
  bit stuck = 1'b0;
  string wanted;
  string path;
  string name;
  string own;

  // %m is taken outside any block with declarations, where it names the instance
  initial begin
    stuck = 1'b0;
    own = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", wanted)) begin
      path = "";
      for (int position = 0; position < own.len(); position++)
        if (own[position] != "\\" && own[position] != " ") path = {path, own.substr(position, position)};
      name = "";
      for (int position = 0; position <= wanted.len(); position++) begin
        if (position < wanted.len() && wanted[position] != ",") begin
          name = {name, wanted.substr(position, position)};
        end else begin
          name = {name, ".u_ram"};
          if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) stuck = 1'b1;
          name = "";
        end
      end
      if (stuck) $display("%s: bit 0 of word 255 stuck at 0", path);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (stuck && addr_in == 8'd255) begin
          rd_out[0] <= 1'b0;
        end
      end
    end
  end

endmodule
