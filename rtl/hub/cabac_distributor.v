// Takes records from the coefficient bus and hands each one to its engine as three 128-bit beats.
// A two-entry input register at the pins keeps coef_ready a flop at full rate. The head record
// moves into its engine's serializer once that serializer is empty, or is dropped and counted
// when its engine is disabled or isolated. The bus stalls while an enabled, powered engine is
// in reset, and a record held for such an engine is lost without a count.
module cabac_distributor (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [3:0]   engine_reset_n,
  input  wire [3:0]   engine_enable,
  input  wire [3:0]   engine_isolated,

  input  wire         coef_valid,
  output wire         coef_ready,
  input  wire [319:0] coef_data,
  input  wire [1:0]   coef_engine,
  input  wire [1:0]   coef_kind,
  output wire [3:0]   coef_room,
  output wire [3:0]   engine_pending,

  output wire [3:0]   grp_valid,
  input  wire [3:0]   grp_ready,
  output wire [511:0] grp_data,
  input  wire [3:0]   grp_room,

  output wire [63:0]  dropped_count
);

  // input register, head and spare
  reg         head_valid;
  reg [1:0]   head_engine;
  reg [321:0] head_record;
  reg         spare_valid;
  reg [1:0]   spare_engine;
  reg [321:0] spare_record;
  reg         ready;
  reg [3:0]   room;

  wire [3:0] drop_engine;
  wire [3:0] serializer_open;
  wire [3:0] serializer_busy;
  wire       accept;
  wire [3:0] lose_engine;
  wire       head_drop;
  wire       head_lose;
  wire       spare_keep;
  wire       head_move;
  wire       head_free;
  wire       blocked;

  assign drop_engine = ~engine_enable | engine_isolated;
  assign accept = coef_valid & ready;
  assign head_drop = head_valid & drop_engine[head_engine];
  assign head_move = head_valid & ~drop_engine[head_engine] & serializer_open[head_engine];
  assign head_free = ~head_valid | head_drop | head_lose | head_move;

  // A record taken while the synchronized reset of its engine arrives belongs to a row that the
  // reset ends, so it is lost whole. A record for a disabled engine is still dropped and counted.
  assign lose_engine = ~drop_engine & ~engine_reset_n;
  assign head_lose = head_valid & lose_engine[head_engine];
  assign spare_keep = spare_valid & ~lose_engine[spare_engine];
  assign blocked = |(engine_enable & ~engine_isolated & ~engine_reset_n);

  // next state of the input register
  reg       head_valid_next;
  reg [1:0] head_engine_next;
  reg       spare_valid_next;
  reg [1:0] spare_engine_next;

  always @(*) begin
    if (head_free) begin
      head_valid_next = spare_keep | accept;
      head_engine_next = spare_valid ? spare_engine : coef_engine;
      spare_valid_next = 1'b0;
      spare_engine_next = spare_engine;
    end else begin
      head_valid_next = 1'b1;
      head_engine_next = head_engine;
      spare_valid_next = spare_keep | accept;
      spare_engine_next = spare_valid ? spare_engine : coef_engine;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready <= ~spare_valid_next & ~blocked;
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      head_engine <= head_engine_next;
      if (spare_valid) begin
        head_record <= spare_record;
      end else if (accept) begin
        head_record <= {coef_kind, coef_data};
      end
    end else if (accept) begin
      spare_engine <= coef_engine;
      spare_record <= {coef_kind, coef_data};
    end
  end

  // room flags
  wire [3:0] pending_next;
  wire [3:0] room_next;

  genvar engine;

  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : gen_room
      assign pending_next[engine] = (head_valid_next & (head_engine_next == engine)) | (spare_valid_next & (spare_engine_next == engine));
    end
  endgenerate

  // The room flag is registered for the output budget, so it uses the serializer's
  // conservative next state and the engine's room flag of this cycle.
  assign room_next = grp_room & ~serializer_busy & ~pending_next & engine_enable & ~engine_isolated & engine_reset_n;

  always @(posedge clk) begin
    if (!reset_n) begin
      room <= 4'b0000;
    end else begin
      room <= room_next;
    end
  end

  assign coef_ready = ready;
  assign coef_room = room;

  // records held for each engine, for its idle flag
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : gen_pending
      assign engine_pending[engine] = (head_valid & (head_engine == engine)) | (spare_valid & (spare_engine == engine)) | serializer_busy[engine];
    end
  endgenerate

  // serializers and drop counters
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : gen_engine
      reg         serializer_valid;
      reg [1:0]   beat;
      reg [321:0] record;
      reg [15:0]  dropped;
      wire        load;
      wire        beat_done;

      assign load = head_move & (head_engine == engine);
      assign beat_done = serializer_valid & grp_ready[engine];
      assign serializer_open[engine] = ~serializer_valid & engine_reset_n[engine];
      assign serializer_busy[engine] = serializer_valid | load;

      always @(posedge clk) begin
        if (!reset_n || !engine_reset_n[engine]) begin
          serializer_valid <= 1'b0;
          beat <= 2'd0;
        end else if (load) begin
          serializer_valid <= 1'b1;
        end else if (beat_done) begin
          if (beat == 2'd2) begin
            serializer_valid <= 1'b0;
            beat <= 2'd0;
          end else begin
            beat <= beat + 2'd1;
          end
        end
      end

      // The record shifts down a beat at a time, so the engine's pins are driven straight from
      // flops: the engine's intake spends most of the cycle behind these pins.
      always @(posedge clk) begin
        if (load) begin
          record <= head_record;
        end else if (beat_done) begin
          record <= {128'd0, record[321:128]};
        end
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          dropped <= 16'd0;
        end else if (head_drop && (head_engine == engine)) begin
          dropped <= dropped + 16'd1;
        end
      end

      assign grp_valid[engine] = serializer_valid;
      assign grp_data[128*engine+127:128*engine] = record[127:0];
      assign dropped_count[16*engine+15:16*engine] = dropped;
    end
  endgenerate

endmodule
