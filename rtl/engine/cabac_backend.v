// Back end of one engine: context working set, arithmetic coder and substream packer.
// Items from the binarizer are coded at one per cycle and the packed bytes leave as 64-bit
// substream words. The coder takes an item only while the packer buffer has room for it and
// for every item already in flight, so a stall on ss_ready reaches item_ready through
// registered state alone.

module cabac_backend #(
  parameter RAW_BITS = 32,
  parameter BUFFER_DEPTH = 6
) (
  input  wire                clk,
  input  wire                rst_n,

  // item stream
  input  wire                item_valid,
  output wire                item_ready,
  input  wire [2:0]          item_kind,
  input  wire [7:0]          item_ctx,
  input  wire                item_bin,
  input  wire                item_align,
  input  wire [6:0]          item_count,
  input  wire [RAW_BITS-1:0] item_bits,

  // substream words
  output wire                ss_valid,
  input  wire                ss_ready,
  output wire [63:0]         ss_data,
  output wire                ss_last,
  output wire [2:0]          ss_bytes,

  // context load and read
  input  wire                ctx_load_valid,
  input  wire [5:0]          ctx_load_addr,
  input  wire [27:0]         ctx_load_data,
  input  wire [5:0]          ctx_read_addr,
  output wire [27:0]         ctx_read_data,

  // rice statistics
  output wire [27:0]         stat_value,
  input  wire                stat_write_valid,
  input  wire [1:0]          stat_write_idx,
  input  wire [6:0]          stat_write_data,

  // status
  output wire                backend_idle,
  output wire                packer_idle
);

  wire                access_valid;
  wire [7:0]          access_index;
  wire [6:0]          access_state;
  wire                update_valid;
  wire [6:0]          update_state;
  wire                emit_valid;
  wire                emit_carry;
  wire [6:0]          emit_count;
  wire [RAW_BITS-1:0] emit_bits;
  wire                emit_flush;
  wire                emit_settled;
  wire [3:0]          packer_level;
  wire                packer_pop;
  wire                packer_push;
  wire                coder_idle;

  cabac_context u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .access_valid     (access_valid),
    .access_index     (access_index),
    .access_state     (access_state),
    .update_valid     (update_valid),
    .update_state     (update_state),
    .ctx_load_valid   (ctx_load_valid),
    .ctx_load_addr    (ctx_load_addr),
    .ctx_load_data    (ctx_load_data),
    .ctx_read_addr    (ctx_read_addr),
    .ctx_read_data    (ctx_read_data),
    .stat_value       (stat_value),
    .stat_write_valid (stat_write_valid),
    .stat_write_idx   (stat_write_idx),
    .stat_write_data  (stat_write_data)
  );

  cabac_coder #(
    .RAW_BITS     (RAW_BITS),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .item_valid   (item_valid),
    .item_ready   (item_ready),
    .item_kind    (item_kind),
    .item_ctx     (item_ctx),
    .item_bin     (item_bin),
    .item_align   (item_align),
    .item_count   (item_count),
    .item_bits    (item_bits),
    .packer_level (packer_level),
    .packer_pop   (packer_pop),
    .packer_push  (packer_push),
    .access_valid (access_valid),
    .access_index (access_index),
    .access_state (access_state),
    .update_valid (update_valid),
    .update_state (update_state),
    .emit_valid   (emit_valid),
    .emit_carry   (emit_carry),
    .emit_count   (emit_count),
    .emit_bits    (emit_bits),
    .emit_flush   (emit_flush),
    .emit_settled (emit_settled),
    .coder_idle   (coder_idle)
  );

  cabac_packer #(
    .RAW_BITS     (RAW_BITS),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .emit_valid   (emit_valid),
    .emit_carry   (emit_carry),
    .emit_count   (emit_count),
    .emit_bits    (emit_bits),
    .emit_flush   (emit_flush),
    .emit_settled (emit_settled),
    .packer_level (packer_level),
    .packer_pop   (packer_pop),
    .packer_push  (packer_push),
    .ss_valid     (ss_valid),
    .ss_ready     (ss_ready),
    .ss_data      (ss_data),
    .ss_last      (ss_last),
    .ss_bytes     (ss_bytes),
    .packer_idle  (packer_idle)
  );

  assign backend_idle = coder_idle;

endmodule
