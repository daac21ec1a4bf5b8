// Carries wavefront saves between engines. Each consumer's request goes to the source engine
// that it names, and an enabled, powered source out of reset is granted only to a consumer
// whose row matches the tag of the save it offers, lower-numbered consumers first. A grant
// holds until the source's last word has passed into the register stage in front of the
// consumer. Words for a consumer in reset or isolation are dropped, so a source never hangs.
module cabac_wavefront_link (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [3:0]   engine_reset_n,
  input  wire [3:0]   engine_enable,
  input  wire [3:0]   engine_isolated,

  input  wire [3:0]   wf_in_req,
  input  wire [47:0]  wf_in_row,
  input  wire [7:0]   wf_in_src,
  output wire [3:0]   wf_in_valid,
  input  wire [3:0]   wf_in_ready,
  output wire [111:0] wf_in_data,
  output wire [3:0]   wf_in_last,

  output wire [3:0]   wf_out_req,
  output wire [47:0]  wf_out_row,
  input  wire [3:0]   wf_out_valid,
  output wire [3:0]   wf_out_ready,
  input  wire [111:0] wf_out_data,
  input  wire [3:0]   wf_out_last,
  input  wire [3:0]   wf_out_offer,
  input  wire [47:0]  wf_out_tag
);

  genvar source;
  genvar consumer;

  wire [3:0]  source_usable;
  wire [3:0]  asking;
  wire [3:0]  owned;
  wire [3:0]  stage_ready;
  wire [15:0] route;

  assign source_usable = engine_enable & engine_reset_n;

  // grants, one for each source
  generate
    for (source = 0; source < 4; source = source + 1) begin : gen_source
      reg        grant_valid;
      reg [1:0]  grant_consumer;
      reg [11:0] grant_row;
      reg        streaming;
      reg [1:0]  winner;
      wire [3:0] candidate;
      wire [3:0] matching;
      wire [11:0] tag;
      wire       transfer;
      wire       finished;
      wire       abandoned;

      // A consumer that asks for a save not written yet must not hold the source, because
      // the source may first have to wait for its older save to be read by someone else.
      assign tag = wf_out_tag[12*source+11:12*source];
      assign matching[0] = wf_out_offer[source] & (wf_in_row[11:0] == tag);
      assign matching[1] = wf_out_offer[source] & (wf_in_row[23:12] == tag);
      assign matching[2] = wf_out_offer[source] & (wf_in_row[35:24] == tag);
      assign matching[3] = wf_out_offer[source] & (wf_in_row[47:36] == tag);

      assign candidate[0] = asking[0] & (wf_in_src[1:0] == source) & matching[0];
      assign candidate[1] = asking[1] & (wf_in_src[3:2] == source) & matching[1];
      assign candidate[2] = asking[2] & (wf_in_src[5:4] == source) & matching[2];
      assign candidate[3] = asking[3] & (wf_in_src[7:6] == source) & matching[3];

      // Fixed priority, consumer 0 first. The offer falls with the last word, so a consumer
      // that is still asking while that word waits in its stage is not granted again.
      always @(*) begin
        if (candidate[0]) begin
          winner = 2'd0;
        end else if (candidate[1]) begin
          winner = 2'd1;
        end else if (candidate[2]) begin
          winner = 2'd2;
        end else begin
          winner = 2'd3;
        end
      end

      assign transfer = wf_out_valid[source] & wf_out_ready[source];
      assign finished = transfer & wf_out_last[source];
      assign abandoned = ~streaming & ~(wf_in_req[grant_consumer] & engine_reset_n[grant_consumer]);

      always @(posedge clk) begin
        if (!reset_n || !engine_reset_n[source] || engine_isolated[source]) begin
          grant_valid <= 1'b0;
          streaming <= 1'b0;
        end else if (!grant_valid) begin
          grant_valid <= source_usable[source] & (|candidate);
        end else if (finished || abandoned) begin
          grant_valid <= 1'b0;
          streaming <= 1'b0;
        end else if (transfer) begin
          streaming <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (!grant_valid) begin
          grant_consumer <= winner;
          grant_row <= wf_in_row[12*winner+:12];
        end
      end

      assign route[4*source+0] = grant_valid & (grant_consumer == 2'd0);
      assign route[4*source+1] = grant_valid & (grant_consumer == 2'd1);
      assign route[4*source+2] = grant_valid & (grant_consumer == 2'd2);
      assign route[4*source+3] = grant_valid & (grant_consumer == 2'd3);

      assign wf_out_req[source] = grant_valid;
      assign wf_out_row[12*source+11:12*source] = grant_row;
      assign wf_out_ready[source] = grant_valid & stage_ready[grant_consumer];
    end
  endgenerate

  // register stage and request state, one for each consumer
  generate
    for (consumer = 0; consumer < 4; consumer = consumer + 1) begin : gen_consumer
      wire [3:0]  selected;
      wire        stage_valid;
      wire [28:0] stage_data;
      wire [28:0] word;

      assign selected[0] = route[0+consumer];
      assign selected[1] = route[4+consumer];
      assign selected[2] = route[8+consumer];
      assign selected[3] = route[12+consumer];

      assign owned[consumer] = |selected;
      assign asking[consumer] = wf_in_req[consumer] & engine_reset_n[consumer] & ~owned[consumer];
      assign stage_valid = |(selected & wf_out_valid);
      assign stage_data = ({29{selected[0]}} & {wf_out_last[0], wf_out_data[27:0]})
                        | ({29{selected[1]}} & {wf_out_last[1], wf_out_data[55:28]})
                        | ({29{selected[2]}} & {wf_out_last[2], wf_out_data[83:56]})
                        | ({29{selected[3]}} & {wf_out_last[3], wf_out_data[111:84]});

      cabac_output_stage #(
        .WIDTH (29)
      ) u_stage (
        .clk       (clk),
        .reset_n   (reset_n & engine_reset_n[consumer]),
        .in_valid  (stage_valid),
        .in_ready  (stage_ready[consumer]),
        .in_data   (stage_data),
        .out_valid (wf_in_valid[consumer]),
        .out_ready (wf_in_ready[consumer] | engine_isolated[consumer]),
        .out_data  (word)
      );

      assign wf_in_data[28*consumer+27:28*consumer] = word[27:0];
      assign wf_in_last[consumer] = word[28];
    end
  endgenerate

endmodule
