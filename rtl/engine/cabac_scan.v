// Coefficient buffer scan: replays queued records to the binarizer in arrival order.
// A TU goes out as a header record followed by its coded groups from the last significant
// sub-block down, then group 0 even when it is all zero. Coded groups are read word 2
// first, because it names the TU's previous coded group. Each slot is released right
// after its last read, and the next record is assembled behind the output register, with
// its word 0 left on the buffer's read port, since no read is issued while it waits.
module cabac_scan (
  input  wire         clk,
  input  wire         rst_n,

  // order queue from intake
  input  wire         order_valid,
  output wire         order_ready,
  input  wire [1:0]   order_kind,
  input  wire [6:0]   order_slot,
  input  wire [13:0]  order_header,
  input  wire [5:0]   order_last_group,
  input  wire [3:0]   order_last_pos,

  // buffer read
  output wire         rd_valid,
  input  wire         rd_ready,
  output reg  [7:0]   rd_addr,
  input  wire [127:0] rd_data,

  // slot release
  output reg          free_valid,
  output wire [6:0]   free_slot,

  // records to the binarizer
  output reg          rec_valid,
  input  wire         rec_ready,
  output reg  [1:0]   rec_kind,
  output reg  [319:0] rec_data,
  output reg  [15:0]  rec_sig,
  output reg  [5:0]   rec_index,

  output wire         scan_idle
);

  localparam [1:0] KIND_GROUP = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;

  // TU walk
  reg        tu_active;
  reg  [6:0] chain_slot;
  reg  [5:0] chain_index;
  reg        chain_valid;

  // slot fetch
  reg        fetch_active;
  reg        fetch_group;
  reg  [1:0] issue_phase;
  reg  [1:0] response_count;
  reg  [6:0] fetch_slot;
  reg        response_valid;
  wire       grant;
  wire       next_free;
  wire       head_free;
  wire       next_move;
  wire       head_move;

  // A header needs no read, so it waits in a register of its own beside the assembly
  // register, and head_first tells which of the two goes out first.
  reg          head_valid;
  reg          head_first;
  reg  [23:0]  head_fields;
  wire         head_select;
  wire         next_select;

  // record being assembled
  reg          next_valid;
  reg  [1:0]   next_kind;
  reg  [63:0]  next_top;
  reg  [127:0] next_middle;
  reg          next_read;
  reg  [15:0]  next_sig;
  reg  [5:0]   next_index;
  wire         start_entry;
  wire         start_group;
  wire [7:0]   order_base;
  wire [7:0]   chain_base;

  // New work starts only when its register is free or moves on this cycle for certain,
  // judged from registers alone. This keeps the binarizer's late rec_ready off the read
  // and queue logic, and rec_ready only moves records on.
  assign head_select = head_valid & (head_first | ~next_valid);
  assign next_select = next_valid & ~head_select;
  assign head_free = ~head_valid | (head_select & ~rec_valid);
  assign next_free = ~next_valid | (next_select & ~rec_valid);
  assign head_move = head_select & (~rec_valid | rec_ready);
  assign next_move = next_select & (~rec_valid | rec_ready);
  assign start_entry = ~tu_active & ~fetch_active & order_valid & ((order_kind == KIND_HEADER) ? head_free : next_free);
  assign start_group = tu_active & ~fetch_active & next_free;
  assign order_ready = start_entry;
  assign rd_valid = fetch_active & (issue_phase != 2'd3);
  assign grant = rd_valid & rd_ready;
  // free_valid comes a cycle after the last grant, before the next fetch can start
  assign free_slot = fetch_slot;
  assign order_base = {order_slot, 1'b0} + {1'b0, order_slot};
  assign chain_base = {chain_slot, 1'b0} + {1'b0, chain_slot};

  always @(posedge clk) begin
    if (!rst_n) begin
      tu_active <= 1'b0;
      chain_slot <= 7'd0;
      chain_index <= 6'd0;
      chain_valid <= 1'b0;
      fetch_active <= 1'b0;
      fetch_group <= 1'b0;
      issue_phase <= 2'd0;
      response_count <= 2'd0;
      fetch_slot <= 7'd0;
      rd_addr <= 8'd0;
      response_valid <= 1'b0;
      free_valid <= 1'b0;
      rec_valid <= 1'b0;
      rec_kind <= KIND_GROUP;
      rec_data <= 320'd0;
      rec_sig <= 16'd0;
      rec_index <= 6'd0;
      next_valid <= 1'b0;
      next_kind <= KIND_GROUP;
      next_top <= 64'd0;
      next_middle <= 128'd0;
      next_read <= 1'b0;
      next_sig <= 16'd0;
      next_index <= 6'd0;
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_fields <= 24'd0;
    end else begin
      // output register
      if (head_move) begin
        rec_valid <= 1'b1;
        rec_kind <= KIND_HEADER;
        rec_data <= {296'd0, head_fields};
        rec_sig <= 16'd0;
        rec_index <= head_fields[19:14];
        head_valid <= 1'b0;
      end else if (next_move) begin
        rec_valid <= 1'b1;
        rec_kind <= next_kind;
        rec_data[319:256] <= next_top;
        rec_data[255:128] <= next_middle;
        rec_data[127:0] <= next_read ? rd_data : 128'd0;
        rec_sig <= next_sig;
        rec_index <= next_index;
        next_valid <= 1'b0;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end

      // next entry of the order queue
      if (start_entry) begin
        if (order_kind == KIND_HEADER) begin
          tu_active <= 1'b1;
          chain_slot <= order_slot;
          chain_index <= order_last_group;
          chain_valid <= 1'b1;
          // header, last sub-block and last position
          head_valid <= 1'b1;
          head_first <= ~next_valid | (next_select & ~rec_valid);
          head_fields <= {order_last_pos, order_last_group, order_header};
        end else begin
          fetch_active <= 1'b1;
          head_first <= 1'b1;
          fetch_group <= 1'b0;
          issue_phase <= 2'd0;
          response_count <= 2'd0;
          fetch_slot <= order_slot;
          rd_addr <= order_base + 8'd2;
          next_kind <= order_kind;
          next_sig <= 16'd0;
          next_index <= 6'd0;
        end
      end

      // next coded group of the TU, or an all-zero group 0 at its end
      if (start_group) begin
        if (chain_valid) begin
          fetch_active <= 1'b1;
          head_first <= 1'b1;
          fetch_group <= 1'b1;
          issue_phase <= 2'd0;
          response_count <= 2'd0;
          fetch_slot <= chain_slot;
          rd_addr <= chain_base + 8'd2;
          next_kind <= KIND_GROUP;
          next_index <= chain_index;
          if (chain_index == 6'd0) begin
            tu_active <= 1'b0;
          end
        end else begin
          next_valid <= 1'b1;
          head_first <= 1'b1;
          next_kind <= KIND_GROUP;
          next_top <= 64'd0;
          next_middle <= 128'd0;
          next_read <= 1'b0;
          next_sig <= 16'd0;
          next_index <= 6'd0;
          tu_active <= 1'b0;
        end
      end

      // reads: word 2, then words 1 and 0
      if (grant) begin
        issue_phase <= issue_phase + 2'd1;
        rd_addr <= rd_addr - 8'd1;
      end
      response_valid <= grant;
      free_valid <= grant & (issue_phase == 2'd2);

      // read data into the record, with the chain fields of word 2
      if (response_valid) begin
        response_count <= response_count + 2'd1;
        case (response_count)
          2'd0: begin
            next_top <= rd_data[63:0];
            if (fetch_group) begin
              next_sig <= rd_data[81:66];
              chain_slot <= rd_data[88:82];
              chain_index <= rd_data[94:89];
              chain_valid <= rd_data[95];
            end
          end
          2'd1: begin
            next_middle <= rd_data;
          end
          default: begin
            next_read <= 1'b1;
          end
        endcase
        if (response_count == 2'd2) begin
          next_valid <= 1'b1;
          fetch_active <= 1'b0;
        end
      end
    end
  end

  assign scan_idle = ~head_valid & ~tu_active & ~fetch_active & ~next_valid & ~rec_valid & ~order_valid;

endmodule
