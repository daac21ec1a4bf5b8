// Record intake: writes each three-beat record into a free slot of the coefficient
// buffer (word 3*slot + beat) and queues syntax, control and TU records for the scan in
// arrival order. A group with a coefficient keeps its slot and names the TU's previous
// kept group in word 2, while an all-zero group or a header gives its slot back at once.
// A TU entry is offered to the scan once its last group is in, with the slot of its last
// coded group and its last significant position.
module cabac_intake #(
  parameter ORDER_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  // beats from the hub
  input  wire         grp_valid,
  output wire         grp_ready,
  input  wire [127:0] grp_data,
  output reg          grp_room,

  // buffer write
  output wire         wr_valid,
  output wire [7:0]   wr_addr,
  output wire [127:0] wr_data,

  // slots released by scan
  input  wire         free_valid,
  input  wire [6:0]   free_slot,

  // order queue to scan
  output wire         order_valid,
  input  wire         order_ready,
  output wire [1:0]   order_kind,
  output wire [6:0]   order_slot,
  output wire [13:0]  order_header,
  output wire [5:0]   order_last_group,
  output wire [3:0]   order_last_pos,

  output wire         intake_idle
);

  localparam integer SLOTS = 85;
  localparam integer ROOM_SLOTS = 4;
  localparam integer POINTER_BITS = (ORDER_DEPTH > 8) ? 4 : 3;

  localparam [1:0] KIND_GROUP = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;

  integer index;

  // slot map
  reg  [SLOTS-1:0] free_map;
  reg  [6:0]       free_count;
  reg  [6:0]       alloc_slot;
  reg              alloc_ok;
  reg  [6:0]       lowest_free;

  always @* begin
    lowest_free = 7'd0;
    for (index = SLOTS - 1; index >= 0; index = index - 1) begin
      if (free_map[index]) begin
        lowest_free = index[6:0];
      end
    end
  end

  // order queue
  reg  [1:0]  queue_kind [0:ORDER_DEPTH-1];
  reg  [6:0]  queue_slot [0:ORDER_DEPTH-1];
  reg  [13:0] queue_header [0:ORDER_DEPTH-1];
  reg  [5:0]  queue_last_group [0:ORDER_DEPTH-1];
  reg  [3:0]  queue_last_pos [0:ORDER_DEPTH-1];
  reg  [ORDER_DEPTH-1:0] queue_complete;
  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [POINTER_BITS:0]   queue_count;

  // beat input
  reg  [1:0]   beat;
  reg          running;
  reg  [6:0]   record_slot;
  wire         record_end;
  wire         record_open;
  wire         queue_space;
  wire         take;
  wire         take_first;
  wire [6:0]   take_slot;

  assign record_open = beat != 2'd0;
  assign queue_space = queue_count < ORDER_DEPTH;
  assign grp_ready = running & ((beat != 2'd0) | (alloc_ok & queue_space));
  assign take = grp_valid & grp_ready;
  assign take_first = take & (beat == 2'd0);
  assign take_slot = (beat == 2'd0) ? alloc_slot : record_slot;
  assign record_end = take & (beat == 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      beat <= 2'd0;
      record_slot <= 7'd0;
    end else begin
      running <= 1'b1;
      if (take) begin
        record_slot <= take_slot;
        if (beat == 2'd2) begin
          beat <= 2'd0;
        end else begin
          beat <= beat + 2'd1;
        end
      end
    end
  end

  // significance of the twenty-bit coefficients, two of them split across beats
  reg  [11:0] sig_low;
  reg         part_6;
  reg         part_12;
  reg  [2:0]  header_log2;
  wire [15:0] sig_full;
  wire [1:0]  record_kind;

  assign sig_full[11:0] = sig_low;
  assign sig_full[12] = part_12 | (|grp_data[3:0]);
  assign sig_full[13] = |grp_data[23:4];
  assign sig_full[14] = |grp_data[43:24];
  assign sig_full[15] = |grp_data[63:44];
  assign record_kind = grp_data[65:64];

  always @(posedge clk) begin
    if (!rst_n) begin
      sig_low <= 12'd0;
      part_6 <= 1'b0;
      part_12 <= 1'b0;
      header_log2 <= 3'd0;
    end else if (take) begin
      if (beat == 2'd0) begin
        sig_low[0] <= |grp_data[19:0];
        sig_low[1] <= |grp_data[39:20];
        sig_low[2] <= |grp_data[59:40];
        sig_low[3] <= |grp_data[79:60];
        sig_low[4] <= |grp_data[99:80];
        sig_low[5] <= |grp_data[119:100];
        part_6 <= |grp_data[127:120];
        header_log2 <= grp_data[2:0];
      end
      if (beat == 2'd1) begin
        sig_low[6] <= part_6 | (|grp_data[11:0]);
        sig_low[7] <= |grp_data[31:12];
        sig_low[8] <= |grp_data[51:32];
        sig_low[9] <= |grp_data[71:52];
        sig_low[10] <= |grp_data[91:72];
        sig_low[11] <= |grp_data[111:92];
        part_12 <= |grp_data[127:112];
      end
    end
  end

  // last significant position inside the group
  reg  [3:0] sig_top;

  always @* begin
    sig_top = 4'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (sig_full[index]) begin
        sig_top = index[3:0];
      end
    end
  end

  // TU being filled
  reg                    tu_open;
  reg  [5:0]             tu_count;
  reg  [5:0]             tu_final;
  reg                    tu_has;
  reg  [6:0]             tu_last_slot;
  reg  [5:0]             tu_last_group;
  reg  [3:0]             tu_last_pos;
  reg  [POINTER_BITS-1:0] tu_entry;
  reg  [5:0]             header_final;
  wire                   group_end;
  wire                   group_kept;
  wire                   group_closes;
  wire                   header_end;
  wire                   queued_end;
  wire                   slot_return;

  always @* begin
    case (header_log2)
      3'd3: header_final = 6'd3;
      3'd4: header_final = 6'd15;
      3'd5: header_final = 6'd63;
      default: header_final = 6'd0;
    endcase
  end

  assign group_end = record_end & (record_kind == KIND_GROUP);
  assign group_kept = group_end & tu_open & (|sig_full);
  assign group_closes = group_end & tu_open & (tu_count == tu_final);
  assign header_end = record_end & (record_kind == KIND_HEADER);
  assign queued_end = record_end & (record_kind[1] | (record_kind == KIND_HEADER));
  assign slot_return = (group_end & ~group_kept) | header_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      tu_open <= 1'b0;
      tu_count <= 6'd0;
      tu_final <= 6'd0;
      tu_has <= 1'b0;
      tu_last_slot <= 7'd0;
      tu_last_group <= 6'd0;
      tu_last_pos <= 4'd0;
      tu_entry <= {POINTER_BITS{1'b0}};
    end else begin
      if (header_end) begin
        tu_open <= 1'b1;
        tu_count <= 6'd0;
        tu_final <= header_final;
        tu_has <= 1'b0;
        tu_entry <= write_pointer;
      end
      if (group_end & tu_open) begin
        tu_count <= tu_count + 6'd1;
      end
      if (group_kept) begin
        tu_has <= 1'b1;
        tu_last_slot <= take_slot;
        tu_last_group <= tu_count;
        tu_last_pos <= sig_top;
      end
      if (group_closes) begin
        tu_open <= 1'b0;
      end
    end
  end

  // Every beat is written in the cycle it is taken. A slot given back skips its word 2,
  // which leaves the port to the scan.
  // Word 2 holds data[319:256] and, above it, kind [65:64], significance [81:66], the
  // previous kept slot [88:82], its group [94:89], whether there is one [95], and the
  // group number [101:96].
  wire [63:0] info;

  assign info = {26'd0, tu_count, tu_has, tu_last_group, tu_last_slot, sig_full, record_kind};
  assign wr_valid = take & ~slot_return;
  assign wr_addr = {take_slot, 1'b0} + {1'b0, take_slot} + {6'd0, beat};
  assign wr_data = (beat == 2'd2) ? {info, grp_data[63:0]} : grp_data;

  // free map and count
  wire [1:0] count_up;
  wire [6:0] free_count_next;

  assign count_up = {1'b0, slot_return} + {1'b0, free_valid};
  assign free_count_next = free_count + {5'd0, count_up} - {6'd0, take_first};

  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {SLOTS{1'b1}};
      free_count <= SLOTS;
      alloc_slot <= 7'd0;
      alloc_ok <= 1'b0;
    end else begin
      if (take_first) begin
        free_map[alloc_slot] <= 1'b0;
      end
      if (slot_return) begin
        free_map[take_slot] <= 1'b1;
      end
      if (free_valid) begin
        free_map[free_slot] <= 1'b1;
      end
      free_count <= free_count_next;
      alloc_slot <= lowest_free;
      alloc_ok <= |free_map;
    end
  end

  // order queue
  wire                  pop;
  wire [POINTER_BITS:0] queue_count_next;

  assign order_valid = (queue_count != 0) & queue_complete[read_pointer];
  assign pop = order_valid & order_ready;
  assign queue_count_next = queue_count + {{POINTER_BITS{1'b0}}, queued_end} - {{POINTER_BITS{1'b0}}, pop};
  assign order_kind = queue_kind[read_pointer];
  assign order_slot = queue_slot[read_pointer];
  assign order_header = queue_header[read_pointer];
  assign order_last_group = queue_last_group[read_pointer];
  assign order_last_pos = queue_last_pos[read_pointer];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      queue_count <= {(POINTER_BITS+1){1'b0}};
      queue_complete <= {ORDER_DEPTH{1'b0}};
    end else begin
      // A header's fields come in its first beat. The entry they go to is free, because
      // that beat was taken with room in the queue.
      if (take_first) begin
        queue_header[write_pointer] <= grp_data[13:0];
      end
      if (queued_end) begin
        queue_kind[write_pointer] <= record_kind;
        queue_slot[write_pointer] <= take_slot;
        queue_complete[write_pointer] <= record_kind[1];
        write_pointer <= (write_pointer == ORDER_DEPTH - 1) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      end
      if (group_closes) begin
        queue_complete[tu_entry] <= 1'b1;
        queue_slot[tu_entry] <= group_kept ? take_slot : tu_last_slot;
        queue_last_group[tu_entry] <= group_kept ? tu_count : tu_last_group;
        queue_last_pos[tu_entry] <= group_kept ? sig_top : tu_last_pos;
      end
      if (pop) begin
        read_pointer <= (read_pointer == ORDER_DEPTH - 1) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // Room from the next state, counting one record in progress as a queue entry. A slot
  // given back and the kind of an ending record are left out, so that the decision stays
  // clear of the beat's data. Both only make the room look smaller for a cycle.
  wire [6:0]            room_free;
  wire [POINTER_BITS:0] room_queue;

  assign room_free = free_count + {6'd0, free_valid} - {6'd0, take_first};
  assign room_queue = queue_count + {{POINTER_BITS{1'b0}}, record_end} - {{POINTER_BITS{1'b0}}, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      grp_room <= 1'b0;
    end else begin
      grp_room <= (room_free >= ROOM_SLOTS) & (room_queue < ORDER_DEPTH - ROOM_SLOTS);
    end
  end

  assign intake_idle = (free_count == SLOTS) & (queue_count == 0) & ~record_open & ~take & ~tu_open;

endmodule
