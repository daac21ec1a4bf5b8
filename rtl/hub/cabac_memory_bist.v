// March C- over the twelve SRAMs, started from the CONTROL register. One command a cycle goes
// to all four engines at once: a clear of the fail flags, then the six march elements over the
// coefficient buffer, the context store and the wavefront save in turn. After a drain time for
// the last compares the engines' sticky fail flags are recorded, and an engine that was isolated
// or in reset at any time during the run is marked untested.
module cabac_memory_bist (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        start,
  input  wire [3:0]  engine_isolated,
  input  wire [3:0]  engine_in_reset,
  input  wire [11:0] engine_fail,

  output wire        bist_valid,
  output wire [1:0]  bist_op,
  output wire [1:0]  bist_sram,
  output wire [7:0]  bist_addr,
  output wire        bist_data,

  output wire        busy,
  output wire        done,
  output wire [11:0] fail,
  output wire [11:0] tested
);

  localparam [1:0] PHASE_IDLE = 2'd0;
  localparam [1:0] PHASE_CLEAR = 2'd1;
  localparam [1:0] PHASE_MARCH = 2'd2;
  localparam [1:0] PHASE_DRAIN = 2'd3;

  localparam [1:0] OP_CLEAR = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_READ = 2'd2;

  // Enough for the engine's command register, SRAM read and compare flag, with margin.
  localparam [3:0] DRAIN_CYCLES = 4'd15;

  reg [1:0]  phase;
  reg [1:0]  sram;
  reg [2:0]  element;
  reg [7:0]  address;
  reg        second;
  reg [3:0]  drain;
  reg [3:0]  engine_tested;
  reg        finished;
  reg [11:0] fail_flags;
  reg [11:0] tested_flags;

  reg        command_valid;
  reg [1:0]  command_op;
  reg [1:0]  command_sram;
  reg [7:0]  command_addr;
  reg        command_data;

  wire [7:0] top_address;
  wire       descending;
  wire       two_ops;
  wire       read_value;
  wire       last_address;
  wire       last_element;
  wire [11:0] tested_mask;

  assign top_address = (sram == 2'd0) ? 8'd255 : 8'd63;
  assign descending = (element >= 3'd3);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == top_address);
  assign last_element = (element == 3'd5);
  assign tested_mask = {{3{engine_tested[3]}}, {3{engine_tested[2]}}, {3{engine_tested[1]}}, {3{engine_tested[0]}}};

  // sequencer
  always @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      sram <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain <= 4'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_CLEAR;
            sram <= 2'd0;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end
        PHASE_CLEAR: begin
          if (sram == 2'd2) begin
            phase <= PHASE_MARCH;
            sram <= 2'd0;
          end else begin
            sram <= sram + 2'd1;
          end
        end
        PHASE_MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= (element >= 3'd2) ? top_address : 8'd0;
            end else if (sram != 2'd2) begin
              sram <= sram + 2'd1;
              element <= 3'd0;
              address <= 8'd0;
            end else begin
              phase <= PHASE_DRAIN;
              drain <= DRAIN_CYCLES;
            end
          end
        end
        default: begin
          if (drain == 4'd0) begin
            phase <= PHASE_IDLE;
          end else begin
            drain <= drain - 4'd1;
          end
        end
      endcase
    end
  end

  // command register, broadcast to every engine
  always @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_op <= OP_CLEAR;
      command_sram <= 2'd0;
      command_addr <= 8'd0;
      command_data <= 1'b0;
    end else begin
      command_valid <= (phase == PHASE_CLEAR) | (phase == PHASE_MARCH);
      command_sram <= sram;
      command_addr <= address;
      if (phase == PHASE_MARCH) begin
        command_op <= (element == 3'd0 || second) ? OP_WRITE : OP_READ;
        command_data <= second ? ~read_value : read_value;
      end else begin
        command_op <= OP_CLEAR;
        command_data <= 1'b0;
      end
    end
  end

  // results
  always @(posedge clk) begin
    if (!reset_n) begin
      engine_tested <= 4'b0000;
      finished <= 1'b0;
      fail_flags <= 12'd0;
      tested_flags <= 12'd0;
    end else if (phase == PHASE_IDLE) begin
      if (start) begin
        engine_tested <= ~engine_isolated & ~engine_in_reset;
        finished <= 1'b0;
        fail_flags <= 12'd0;
        tested_flags <= 12'd0;
      end
    end else begin
      engine_tested <= engine_tested & ~engine_isolated & ~engine_in_reset;
      if (phase == PHASE_DRAIN && drain == 4'd0) begin
        finished <= 1'b1;
        fail_flags <= engine_fail & tested_mask;
        tested_flags <= tested_mask;
      end
    end
  end

  assign bist_valid = command_valid;
  assign bist_op = command_op;
  assign bist_sram = command_sram;
  assign bist_addr = command_addr;
  assign bist_data = command_data;
  assign busy = (phase != PHASE_IDLE);
  assign done = finished;
  assign fail = fail_flags;
  assign tested = tested_flags;

endmodule
