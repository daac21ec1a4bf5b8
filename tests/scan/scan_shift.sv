// Shifts a random pattern through every chain and checks it at scan_out

module scan_shift #(
  parameter CHAINS = 1,
  parameter DEPTH = 65536,
  parameter EXTRA = 96
) (
  output reg              clock,
  output reg              scan_enable,
  output reg              test_mode,
  output reg [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  // scan_shift mode, 100 MHz
  localparam HALF_PERIOD = 5;

  reg [31:0] chain_table [0:CHAINS-1];
  reg        sent [0:CHAINS-1][0:DEPTH-1];
  integer    length [0:CHAINS-1];
  reg        inverting [0:CHAINS-1];
  integer    mismatches [0:CHAINS-1];
  integer    checked [0:CHAINS-1];
  reg [1023:0] table_file;
  integer    seed;
  integer    cycles;
  integer    cycle;
  integer    chain;
  integer    passed;
  integer    failed;
  reg        expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_table[chain] = 32'hffffffff;
    end
    $readmemh(table_file, chain_table);

    // chain table: length in bits 31:1, inversion in bit 0
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_table[chain] === 32'hffffffff || ^chain_table[chain] === 1'bx) begin
        $fatal(1, "scan_shift: chain %0d missing from %0s", chain, table_file);
      end
      length[chain] = chain_table[chain] >> 1;
      inverting[chain] = chain_table[chain][0];
      mismatches[chain] = 0;
      checked[chain] = 0;
      if (length[chain] < 1 || length[chain] + EXTRA > DEPTH) begin
        $fatal(1, "scan_shift: chain %0d has %0d flops", chain, length[chain]);
      end
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    clock = 1'b0;
    scan_enable = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};

    // A bit driven before edge t + 1 reaches scan_out after edge t + length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = $random(seed);
        scan_in[chain] = sent[chain][cycle];
      end
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle + 1 >= length[chain]) begin
          expected = sent[chain][cycle + 1 - length[chain]] ^ inverting[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: first mismatch at cycle %0d, scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end

    // Results
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d mismatches", chain,
               length[chain], inverting[chain] ? "inverting" : "not inverting", checked[chain],
               mismatches[chain]);
      if (mismatches[chain] == 0 && checked[chain] > EXTRA) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $error("chain %0d fails", chain);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
