// Sub-block analysis for the binarizer, combinational. From the sixteen coefficients
// and their significance it lists the sig_coeff_flag run, the greater1 and greater2
// bins, the signs in coding order (with sign hiding), which coefficients carry a
// remaining level and from which base level.
module cabac_bin_group (
  input  wire [319:0] coefficients,
  input  wire [15:0]  sig,
  input  wire         last_block,
  input  wire [3:0]   last_pos,
  input  wire         flag_coded,
  input  wire         first_block,
  input  wire         chroma,
  input  wire         previous_c1_zero,
  input  wire         hiding_allowed,

  output wire         block_coded,
  output wire         any_sig,
  output reg  [3:0]   sig_first,
  output reg  [4:0]   sig_count,
  output wire [3:0]   gt1_count,
  output reg  [7:0]   gt1_bins,
  output wire [1:0]   ctx_set,
  output wire         has_gt2,
  output wire         gt2_bin,
  output wire         many,
  output wire [15:0]  remaining,
  output wire [15:0]  base_two,
  output wire [15:0]  base_three,
  output reg  [15:0]  sign_code,
  output wire [4:0]   sign_count
);

  integer n;
  integer m;

  // magnitude classes straight from two's complement
  reg  [15:0] negative;
  reg  [15:0] above_one;
  reg  [15:0] above_two;
  reg  [19:0] value;

  always @* begin
    for (n = 0; n < 16; n = n + 1) begin
      value = coefficients[20*n +: 20];
      negative[n] = value[19];
      if (value[19]) begin
        above_one[n] = ~&value[18:0];
        above_two[n] = ~&value[18:1];
      end else begin
        above_one[n] = |value[18:1];
        above_two[n] = (|value[18:2]) | (value[1] & value[0]);
      end
    end
  end

  // rank: significant coefficients above each position
  reg  [4:0] rank [0:15];
  reg  [4:0] total;

  always @* begin
    total = 5'd0;
    for (n = 15; n >= 0; n = n - 1) begin
      rank[n] = total;
      total = total + {4'd0, sig[n]};
    end
  end

  // sign hiding on the first significant position
  reg  [3:0] first_pos;
  reg  [3:0] last_sig_pos;
  wire       hidden;

  always @* begin
    first_pos = 4'd0;
    last_sig_pos = 4'd0;
    for (n = 15; n >= 0; n = n - 1) begin
      if (sig[n]) begin
        first_pos = n[3:0];
      end
    end
    for (n = 0; n < 16; n = n + 1) begin
      if (sig[n]) begin
        last_sig_pos = n[3:0];
      end
    end
  end

  assign hidden = hiding_allowed & ({1'b0, last_sig_pos} > {1'b0, first_pos} + 5'd3);

  // greater1 list and the greater2 position
  reg  [15:0] flagged;
  reg  [15:0] second;
  reg         found;

  always @* begin
    gt1_bins = 8'd0;
    sign_code = 16'd0;
    for (n = 0; n < 16; n = n + 1) begin
      flagged[n] = sig[n] & (rank[n] < 5'd8);
      for (m = 0; m < 8; m = m + 1) begin
        if (sig[n] & (rank[n] == m) & above_one[n]) begin
          gt1_bins[m] = 1'b1;
        end
      end
      for (m = 0; m < 16; m = m + 1) begin
        if (sig[n] & (rank[n] == m) & negative[n] & ~(hidden & (first_pos == n))) begin
          sign_code[15-m] = 1'b1;
        end
      end
    end
    found = 1'b0;
    for (n = 15; n >= 0; n = n - 1) begin
      second[n] = flagged[n] & above_one[n] & ~found;
      found = found | (flagged[n] & above_one[n]);
    end
  end

  assign any_sig = |sig;
  assign block_coded = any_sig | first_block | last_block;
  assign gt1_count = (total > 5'd8) ? 4'd8 : total[3:0];
  assign ctx_set = {~(first_block | chroma), previous_c1_zero};
  assign has_gt2 = |gt1_bins;
  assign gt2_bin = |(second & above_two);

  assign many = total > 5'd8;

  // remaining levels: base 1 past the eighth, 3 at the greater2 position, else 2
  assign remaining = sig & (~flagged | (above_one & (~second | above_two)));
  assign base_two = flagged;
  assign base_three = second;

  // sig_coeff_flag run
  always @* begin
    if (last_block) begin
      sig_first = last_pos - 4'd1;
      sig_count = {1'b0, last_pos};
    end else if (flag_coded & ~any_sig) begin
      sig_first = 4'd15;
      sig_count = 5'd0;
    end else if (flag_coded & (sig[15:1] == 15'd0)) begin
      sig_first = 4'd15;
      sig_count = 5'd15;
    end else begin
      sig_first = 4'd15;
      sig_count = 5'd16;
    end
  end

  assign sign_count = total - {4'd0, hidden};

endmodule
