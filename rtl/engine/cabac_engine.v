// One CABAC engine with its three SRAMs.
// Records arrive as 128-bit beats and are buffered whole TUs at a time in the
// coefficient buffer. Scan replays them in coding order, the binarizer turns them into
// bins and the back end codes and packs them into substream words. Init owns the
// context store and the wavefront save, and the BIST collar takes over all three SRAMs
// while the hub runs its march.
module cabac_engine #(
  parameter RAW_BITS = 64
) (
  input  wire         clk,
  input  wire         rst_n,

  // records
  input  wire         grp_valid,
  output wire         grp_ready,
  input  wire [127:0] grp_data,
  output wire         grp_room,

  // substream
  output wire         ss_valid,
  input  wire         ss_ready,
  output wire [63:0]  ss_data,
  output wire         ss_last,
  output wire [2:0]   ss_bytes,

  // wavefront input
  output wire         wf_in_req,
  output wire [11:0]  wf_in_row,
  output wire [1:0]   wf_in_src,
  input  wire         wf_in_valid,
  output wire         wf_in_ready,
  input  wire [27:0]  wf_in_data,
  input  wire         wf_in_last,

  // wavefront output
  input  wire         wf_out_req,
  input  wire [11:0]  wf_out_row,
  output wire         wf_out_valid,
  input  wire         wf_out_ready,
  output wire [27:0]  wf_out_data,
  output wire         wf_out_last,
  output wire         wf_out_offer,
  output wire [11:0]  wf_out_tag,

  // configuration and status
  input  wire         cfg_enable,
  output reg          sts_idle,
  output reg  [15:0]  sts_rows,

  // memory BIST
  input  wire         bist_valid,
  input  wire [1:0]   bist_op,
  input  wire [1:0]   bist_sram,
  input  wire [7:0]   bist_addr,
  input  wire         bist_data,
  output wire [2:0]   bist_fail,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // enable
  reg          enable;
  wire         intake_valid;
  wire         intake_ready;
  wire         intake_room;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  assign intake_valid = grp_valid & enable;
  assign grp_ready = intake_ready & enable;
  assign grp_room = intake_room & enable;

  // intake to coefficient buffer and scan
  wire         write_valid;
  wire [7:0]   write_addr;
  wire [127:0] write_data;
  wire         free_valid;
  wire [6:0]   free_slot;
  wire         order_valid;
  wire         order_ready;
  wire [1:0]   order_kind;
  wire [6:0]   order_slot;
  wire [13:0]  order_header;
  wire [5:0]   order_last_group;
  wire [3:0]   order_last_pos;
  wire         intake_idle;

  cabac_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .grp_valid        (intake_valid),
    .grp_ready        (intake_ready),
    .grp_data         (grp_data),
    .grp_room         (intake_room),
    .wr_valid         (write_valid),
    .wr_addr          (write_addr),
    .wr_data          (write_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .order_valid      (order_valid),
    .order_ready      (order_ready),
    .order_kind       (order_kind),
    .order_slot       (order_slot),
    .order_header     (order_header),
    .order_last_group (order_last_group),
    .order_last_pos   (order_last_pos),
    .intake_idle      (intake_idle)
  );

  // coefficient buffer
  wire         read_valid;
  wire         read_ready;
  wire [7:0]   read_addr;
  wire [127:0] read_data;
  wire         coef_bist_active;
  wire         coef_bist_we;
  wire [7:0]   coef_bist_addr;
  wire [127:0] coef_bist_wdata;

  cabac_coef_ram u_coef_ram (
    .clk         (clk),
    .test_enable (test_mode),
    .bist_active (coef_bist_active),
    .bist_we     (coef_bist_we),
    .bist_addr   (coef_bist_addr),
    .bist_wdata  (coef_bist_wdata),
    .wr_valid    (write_valid),
    .wr_addr     (write_addr),
    .wr_data     (write_data),
    .rd_valid    (read_valid),
    .rd_ready    (read_ready),
    .rd_addr     (read_addr),
    .rd_data     (read_data)
  );

  // scan
  wire         record_valid;
  wire         record_ready;
  wire [1:0]   record_kind;
  wire [319:0] record_data;
  wire [15:0]  record_sig;
  wire [5:0]   record_index;
  wire         scan_idle;

  cabac_scan u_scan (
    .clk              (clk),
    .rst_n            (rst_n),
    .order_valid      (order_valid),
    .order_ready      (order_ready),
    .order_kind       (order_kind),
    .order_slot       (order_slot),
    .order_header     (order_header),
    .order_last_group (order_last_group),
    .order_last_pos   (order_last_pos),
    .rd_valid         (read_valid),
    .rd_ready         (read_ready),
    .rd_addr          (read_addr),
    .rd_data          (read_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .rec_valid        (record_valid),
    .rec_ready        (record_ready),
    .rec_kind         (record_kind),
    .rec_data         (record_data),
    .rec_sig          (record_sig),
    .rec_index        (record_index),
    .scan_idle        (scan_idle)
  );

  // binarizer
  wire                item_valid;
  wire                item_ready;
  wire [2:0]          item_kind;
  wire [7:0]          item_ctx;
  wire                item_bin;
  wire                item_align;
  wire [6:0]          item_count;
  wire [RAW_BITS-1:0] item_bits;
  wire [27:0]         stat_value;
  wire                stat_write_valid;
  wire [1:0]          stat_write_idx;
  wire [6:0]          stat_write_data;
  wire                ctl_valid;
  wire                ctl_ready;
  wire [1:0]          ctl_op;
  wire [19:0]         ctl_data;
  wire                ctl_done;
  wire                binarizer_idle;

  cabac_binarizer #(
    .RAW_BITS (RAW_BITS)
  ) u_binarizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (record_valid),
    .rec_ready        (record_ready),
    .rec_kind         (record_kind),
    .rec_data         (record_data),
    .rec_sig          (record_sig),
    .rec_index        (record_index),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_kind        (item_kind),
    .item_ctx         (item_ctx),
    .item_bin         (item_bin),
    .item_align       (item_align),
    .item_count       (item_count),
    .item_bits        (item_bits),
    .stat_value       (stat_value),
    .stat_write_valid (stat_write_valid),
    .stat_write_idx   (stat_write_idx),
    .stat_write_data  (stat_write_data),
    .ctl_valid        (ctl_valid),
    .ctl_ready        (ctl_ready),
    .ctl_op           (ctl_op),
    .ctl_data         (ctl_data),
    .ctl_done         (ctl_done),
    .binarizer_idle   (binarizer_idle)
  );

  // back end
  wire         ctx_load_valid;
  wire [5:0]   ctx_load_addr;
  wire [27:0]  ctx_load_data;
  wire [5:0]   ctx_read_addr;
  wire [27:0]  ctx_read_data;
  wire         backend_idle;
  wire         packer_idle;

  cabac_backend #(
    .RAW_BITS (RAW_BITS)
  ) u_backend (
    .clk              (clk),
    .rst_n            (rst_n),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_kind        (item_kind),
    .item_ctx         (item_ctx),
    .item_bin         (item_bin),
    .item_align       (item_align),
    .item_count       (item_count),
    .item_bits        (item_bits),
    .ss_valid         (ss_valid),
    .ss_ready         (ss_ready),
    .ss_data          (ss_data),
    .ss_last          (ss_last),
    .ss_bytes         (ss_bytes),
    .ctx_load_valid   (ctx_load_valid),
    .ctx_load_addr    (ctx_load_addr),
    .ctx_load_data    (ctx_load_data),
    .ctx_read_addr    (ctx_read_addr),
    .ctx_read_data    (ctx_read_data),
    .stat_value       (stat_value),
    .stat_write_valid (stat_write_valid),
    .stat_write_idx   (stat_write_idx),
    .stat_write_data  (stat_write_data),
    .backend_idle     (backend_idle),
    .packer_idle      (packer_idle)
  );

  // init, load and wavefront save
  wire         store_enable;
  wire         store_write;
  wire [5:0]   store_address;
  wire [27:0]  store_write_data;
  wire [27:0]  store_read_data;
  wire         save_enable;
  wire         save_write;
  wire [5:0]   save_address;
  wire [27:0]  save_write_data;
  wire [27:0]  save_read_data;
  wire         init_idle;
  wire         save_unread;

  cabac_init u_init (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctl_valid        (ctl_valid),
    .ctl_ready        (ctl_ready),
    .ctl_op           (ctl_op),
    .ctl_data         (ctl_data),
    .ctl_done         (ctl_done),
    .backend_idle     (backend_idle),
    .ctx_load_valid   (ctx_load_valid),
    .ctx_load_addr    (ctx_load_addr),
    .ctx_load_data    (ctx_load_data),
    .ctx_read_addr    (ctx_read_addr),
    .ctx_read_data    (ctx_read_data),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .save_enable      (save_enable),
    .save_write       (save_write),
    .save_address     (save_address),
    .save_write_data  (save_write_data),
    .save_read_data   (save_read_data),
    .wf_in_req        (wf_in_req),
    .wf_in_row        (wf_in_row),
    .wf_in_src        (wf_in_src),
    .wf_in_valid      (wf_in_valid),
    .wf_in_ready      (wf_in_ready),
    .wf_in_data       (wf_in_data),
    .wf_in_last       (wf_in_last),
    .wf_out_req       (wf_out_req),
    .wf_out_row       (wf_out_row),
    .wf_out_valid     (wf_out_valid),
    .wf_out_ready     (wf_out_ready),
    .wf_out_data      (wf_out_data),
    .wf_out_last      (wf_out_last),
    .wf_out_offer     (wf_out_offer),
    .wf_out_tag       (wf_out_tag),
    .init_idle        (init_idle),
    .save_unread      (save_unread)
  );

  // context store and wavefront save
  wire         store_bist_active;
  wire         store_bist_we;
  wire [5:0]   store_bist_addr;
  wire [27:0]  store_bist_wdata;
  wire         save_bist_active;
  wire         save_bist_we;
  wire [5:0]   save_bist_addr;
  wire [27:0]  save_bist_wdata;

  cabac_ctx_ram u_store_ram (
    .clk           (clk),
    .test_enable   (test_mode),
    .access_enable (store_enable),
    .write_enable  (store_write),
    .address       (store_address),
    .write_data    (store_write_data),
    .read_data     (store_read_data),
    .bist_active   (store_bist_active),
    .bist_we       (store_bist_we),
    .bist_addr     (store_bist_addr),
    .bist_wdata    (store_bist_wdata)
  );

  cabac_ctx_ram u_save_ram (
    .clk           (clk),
    .test_enable   (test_mode),
    .access_enable (save_enable),
    .write_enable  (save_write),
    .address       (save_address),
    .write_data    (save_write_data),
    .read_data     (save_read_data),
    .bist_active   (save_bist_active),
    .bist_we       (save_bist_we),
    .bist_addr     (save_bist_addr),
    .bist_wdata    (save_bist_wdata)
  );

  // memory BIST
  cabac_bist_collar u_bist_collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_valid        (bist_valid),
    .bist_op           (bist_op),
    .bist_sram         (bist_sram),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_fail         (bist_fail),
    .coef_bist_active  (coef_bist_active),
    .coef_bist_we      (coef_bist_we),
    .coef_bist_addr    (coef_bist_addr),
    .coef_bist_wdata   (coef_bist_wdata),
    .coef_read_data    (read_data),
    .store_bist_active (store_bist_active),
    .store_bist_we     (store_bist_we),
    .store_bist_addr   (store_bist_addr),
    .store_bist_wdata  (store_bist_wdata),
    .store_read_data   (store_read_data),
    .save_bist_active  (save_bist_active),
    .save_bist_we      (save_bist_we),
    .save_bist_addr    (save_bist_addr),
    .save_bist_wdata   (save_bist_wdata),
    .save_read_data    (save_read_data)
  );

  // status
  always @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_rows <= 16'd0;
    end else begin
      sts_idle <= intake_idle & scan_idle & binarizer_idle & backend_idle & packer_idle & init_idle & ~save_unread;
      if (ss_valid && ss_ready && ss_last) begin
        sts_rows <= sts_rows + 16'd1;
      end
    end
  end

endmodule
