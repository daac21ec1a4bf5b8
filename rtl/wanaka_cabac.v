// Wanaka-CABAC: the hub and four residual coding engines
module wanaka_cabac (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,

  input  wire         coef_valid,
  output wire         coef_ready,
  input  wire [319:0] coef_data,
  input  wire [1:0]   coef_engine,
  input  wire [1:0]   coef_kind,
  output wire [3:0]   coef_room,

  output wire         ss0_valid,
  input  wire         ss0_ready,
  output wire [63:0]  ss0_data,
  output wire         ss0_last,
  output wire [2:0]   ss0_bytes,

  output wire         ss1_valid,
  input  wire         ss1_ready,
  output wire [63:0]  ss1_data,
  output wire         ss1_last,
  output wire [2:0]   ss1_bytes,

  output wire         ss2_valid,
  input  wire         ss2_ready,
  output wire [63:0]  ss2_data,
  output wire         ss2_last,
  output wire [2:0]   ss2_bytes,

  output wire         ss3_valid,
  input  wire         ss3_ready,
  output wire [63:0]  ss3_data,
  output wire         ss3_last,
  output wire [2:0]   ss3_bytes,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         pwr_iso_en,
  input  wire         pwr_sw_rst_n,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  // Outputs of engines 2 and 3 go through the isolation clamps, packed 152 bits an engine.
  localparam ENGINE_OUTPUT_BITS = 152;
  localparam SWITCHED_WIDTH = 2 * ENGINE_OUTPUT_BITS;

  // engine outputs before the clamps
  wire [3:0]   raw_grp_ready;
  wire [3:0]   raw_grp_room;
  wire [3:0]   raw_ss_valid;
  wire [255:0] raw_ss_data;
  wire [3:0]   raw_ss_last;
  wire [11:0]  raw_ss_bytes;
  wire [3:0]   raw_wf_in_req;
  wire [47:0]  raw_wf_in_row;
  wire [7:0]   raw_wf_in_src;
  wire [3:0]   raw_wf_in_ready;
  wire [3:0]   raw_wf_out_valid;
  wire [111:0] raw_wf_out_data;
  wire [3:0]   raw_wf_out_last;
  wire [3:0]   raw_wf_out_offer;
  wire [47:0]  raw_wf_out_tag;
  wire [3:0]   raw_sts_idle;
  wire [63:0]  raw_sts_rows;
  wire [11:0]  raw_bist_fail;
  wire [7:0]   raw_scan_out;

  // engine outputs as the hub sees them
  wire [3:0]   engine_grp_ready;
  wire [3:0]   engine_grp_room;
  wire [3:0]   engine_ss_valid;
  wire [255:0] engine_ss_data;
  wire [3:0]   engine_ss_last;
  wire [11:0]  engine_ss_bytes;
  wire [3:0]   engine_wf_in_req;
  wire [47:0]  engine_wf_in_row;
  wire [7:0]   engine_wf_in_src;
  wire [3:0]   engine_wf_in_ready;
  wire [3:0]   engine_wf_out_valid;
  wire [111:0] engine_wf_out_data;
  wire [3:0]   engine_wf_out_last;
  wire [3:0]   engine_wf_out_offer;
  wire [47:0]  engine_wf_out_tag;
  wire [3:0]   engine_idle;
  wire [63:0]  engine_rows;
  wire [11:0]  engine_fail;
  wire [7:0]   engine_scan_out;

  // hub to engines
  wire [3:0]   grp_valid;
  wire [511:0] grp_data;
  wire [3:0]   stage_ready;
  wire [3:0]   wf_in_valid;
  wire [111:0] wf_in_data;
  wire [3:0]   wf_in_last;
  wire [3:0]   wf_out_req;
  wire [47:0]  wf_out_row;
  wire [3:0]   wf_out_ready;
  wire         bist_valid;
  wire [1:0]   bist_op;
  wire [1:0]   bist_sram;
  wire [7:0]   bist_addr;
  wire         bist_data;

  // hub control
  wire         reset_n;
  wire [3:0]   engine_reset_n;
  wire [3:0]   engine_clk;
  wire [3:0]   engine_enable;
  wire [3:0]   engine_isolated;
  wire         isolated;
  wire [3:0]   engine_pending;
  wire [3:0]   status_idle;
  wire         access_valid;
  wire         access_write;
  wire [7:0]   access_addr;
  wire [31:0]  access_wdata;
  wire [31:0]  access_rdata;
  wire         bist_start;
  wire         bist_busy;
  wire         bist_done;
  wire [11:0]  bist_result;
  wire [11:0]  bist_tested;
  wire [63:0]  dropped_count;
  wire [SWITCHED_WIDTH-1:0] switched_outputs;
  wire [SWITCHED_WIDTH-1:0] clamped_outputs;

  assign engine_isolated = {isolated, isolated, 2'b00};

  // engines
  cabac_engine u_engine_0 (
    .clk          (engine_clk[0]),
    .rst_n        (engine_reset_n[0]),
    .grp_valid    (grp_valid[0]),
    .grp_ready    (raw_grp_ready[0]),
    .grp_data     (grp_data[127:0]),
    .grp_room     (raw_grp_room[0]),
    .ss_valid     (raw_ss_valid[0]),
    .ss_ready     (stage_ready[0]),
    .ss_data      (raw_ss_data[63:0]),
    .ss_last      (raw_ss_last[0]),
    .ss_bytes     (raw_ss_bytes[2:0]),
    .wf_in_req    (raw_wf_in_req[0]),
    .wf_in_row    (raw_wf_in_row[11:0]),
    .wf_in_src    (raw_wf_in_src[1:0]),
    .wf_in_valid  (wf_in_valid[0]),
    .wf_in_ready  (raw_wf_in_ready[0]),
    .wf_in_data   (wf_in_data[27:0]),
    .wf_in_last   (wf_in_last[0]),
    .wf_out_req   (wf_out_req[0]),
    .wf_out_row   (wf_out_row[11:0]),
    .wf_out_valid (raw_wf_out_valid[0]),
    .wf_out_ready (wf_out_ready[0]),
    .wf_out_data  (raw_wf_out_data[27:0]),
    .wf_out_last  (raw_wf_out_last[0]),
    .wf_out_offer (raw_wf_out_offer[0]),
    .wf_out_tag   (raw_wf_out_tag[11:0]),
    .cfg_enable   (engine_enable[0]),
    .sts_idle     (raw_sts_idle[0]),
    .sts_rows     (raw_sts_rows[15:0]),
    .bist_valid   (bist_valid),
    .bist_op      (bist_op),
    .bist_sram    (bist_sram),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (raw_bist_fail[2:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (raw_scan_out[1:0])
  );

  cabac_engine u_engine_1 (
    .clk          (engine_clk[1]),
    .rst_n        (engine_reset_n[1]),
    .grp_valid    (grp_valid[1]),
    .grp_ready    (raw_grp_ready[1]),
    .grp_data     (grp_data[255:128]),
    .grp_room     (raw_grp_room[1]),
    .ss_valid     (raw_ss_valid[1]),
    .ss_ready     (stage_ready[1]),
    .ss_data      (raw_ss_data[127:64]),
    .ss_last      (raw_ss_last[1]),
    .ss_bytes     (raw_ss_bytes[5:3]),
    .wf_in_req    (raw_wf_in_req[1]),
    .wf_in_row    (raw_wf_in_row[23:12]),
    .wf_in_src    (raw_wf_in_src[3:2]),
    .wf_in_valid  (wf_in_valid[1]),
    .wf_in_ready  (raw_wf_in_ready[1]),
    .wf_in_data   (wf_in_data[55:28]),
    .wf_in_last   (wf_in_last[1]),
    .wf_out_req   (wf_out_req[1]),
    .wf_out_row   (wf_out_row[23:12]),
    .wf_out_valid (raw_wf_out_valid[1]),
    .wf_out_ready (wf_out_ready[1]),
    .wf_out_data  (raw_wf_out_data[55:28]),
    .wf_out_last  (raw_wf_out_last[1]),
    .wf_out_offer (raw_wf_out_offer[1]),
    .wf_out_tag   (raw_wf_out_tag[23:12]),
    .cfg_enable   (engine_enable[1]),
    .sts_idle     (raw_sts_idle[1]),
    .sts_rows     (raw_sts_rows[31:16]),
    .bist_valid   (bist_valid),
    .bist_op      (bist_op),
    .bist_sram    (bist_sram),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (raw_bist_fail[5:3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (raw_scan_out[3:2])
  );

  cabac_engine u_engine_2 (
    .clk          (engine_clk[2]),
    .rst_n        (engine_reset_n[2]),
    .grp_valid    (grp_valid[2]),
    .grp_ready    (raw_grp_ready[2]),
    .grp_data     (grp_data[383:256]),
    .grp_room     (raw_grp_room[2]),
    .ss_valid     (raw_ss_valid[2]),
    .ss_ready     (stage_ready[2]),
    .ss_data      (raw_ss_data[191:128]),
    .ss_last      (raw_ss_last[2]),
    .ss_bytes     (raw_ss_bytes[8:6]),
    .wf_in_req    (raw_wf_in_req[2]),
    .wf_in_row    (raw_wf_in_row[35:24]),
    .wf_in_src    (raw_wf_in_src[5:4]),
    .wf_in_valid  (wf_in_valid[2]),
    .wf_in_ready  (raw_wf_in_ready[2]),
    .wf_in_data   (wf_in_data[83:56]),
    .wf_in_last   (wf_in_last[2]),
    .wf_out_req   (wf_out_req[2]),
    .wf_out_row   (wf_out_row[35:24]),
    .wf_out_valid (raw_wf_out_valid[2]),
    .wf_out_ready (wf_out_ready[2]),
    .wf_out_data  (raw_wf_out_data[83:56]),
    .wf_out_last  (raw_wf_out_last[2]),
    .wf_out_offer (raw_wf_out_offer[2]),
    .wf_out_tag   (raw_wf_out_tag[35:24]),
    .cfg_enable   (engine_enable[2]),
    .sts_idle     (raw_sts_idle[2]),
    .sts_rows     (raw_sts_rows[47:32]),
    .bist_valid   (bist_valid),
    .bist_op      (bist_op),
    .bist_sram    (bist_sram),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (raw_bist_fail[8:6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (raw_scan_out[5:4])
  );

  cabac_engine u_engine_3 (
    .clk          (engine_clk[3]),
    .rst_n        (engine_reset_n[3]),
    .grp_valid    (grp_valid[3]),
    .grp_ready    (raw_grp_ready[3]),
    .grp_data     (grp_data[511:384]),
    .grp_room     (raw_grp_room[3]),
    .ss_valid     (raw_ss_valid[3]),
    .ss_ready     (stage_ready[3]),
    .ss_data      (raw_ss_data[255:192]),
    .ss_last      (raw_ss_last[3]),
    .ss_bytes     (raw_ss_bytes[11:9]),
    .wf_in_req    (raw_wf_in_req[3]),
    .wf_in_row    (raw_wf_in_row[47:36]),
    .wf_in_src    (raw_wf_in_src[7:6]),
    .wf_in_valid  (wf_in_valid[3]),
    .wf_in_ready  (raw_wf_in_ready[3]),
    .wf_in_data   (wf_in_data[111:84]),
    .wf_in_last   (wf_in_last[3]),
    .wf_out_req   (wf_out_req[3]),
    .wf_out_row   (wf_out_row[47:36]),
    .wf_out_valid (raw_wf_out_valid[3]),
    .wf_out_ready (wf_out_ready[3]),
    .wf_out_data  (raw_wf_out_data[111:84]),
    .wf_out_last  (raw_wf_out_last[3]),
    .wf_out_offer (raw_wf_out_offer[3]),
    .wf_out_tag   (raw_wf_out_tag[47:36]),
    .cfg_enable   (engine_enable[3]),
    .sts_idle     (raw_sts_idle[3]),
    .sts_rows     (raw_sts_rows[63:48]),
    .bist_valid   (bist_valid),
    .bist_op      (bist_op),
    .bist_sram    (bist_sram),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (raw_bist_fail[11:9]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (raw_scan_out[7:6])
  );

  // engines 0 and 1 are always on
  assign engine_grp_ready[1:0] = raw_grp_ready[1:0];
  assign engine_grp_room[1:0] = raw_grp_room[1:0];
  assign engine_ss_valid[1:0] = raw_ss_valid[1:0];
  assign engine_ss_data[127:0] = raw_ss_data[127:0];
  assign engine_ss_last[1:0] = raw_ss_last[1:0];
  assign engine_ss_bytes[5:0] = raw_ss_bytes[5:0];
  assign engine_wf_in_req[1:0] = raw_wf_in_req[1:0];
  assign engine_wf_in_row[23:0] = raw_wf_in_row[23:0];
  assign engine_wf_in_src[3:0] = raw_wf_in_src[3:0];
  assign engine_wf_in_ready[1:0] = raw_wf_in_ready[1:0];
  assign engine_wf_out_valid[1:0] = raw_wf_out_valid[1:0];
  assign engine_wf_out_data[55:0] = raw_wf_out_data[55:0];
  assign engine_wf_out_last[1:0] = raw_wf_out_last[1:0];
  assign engine_wf_out_offer[1:0] = raw_wf_out_offer[1:0];
  assign engine_wf_out_tag[23:0] = raw_wf_out_tag[23:0];
  assign engine_idle[1:0] = raw_sts_idle[1:0];
  assign engine_rows[31:0] = raw_sts_rows[31:0];
  assign engine_fail[5:0] = raw_bist_fail[5:0];
  assign engine_scan_out[3:0] = raw_scan_out[3:0];

  // engines 2 and 3 through the clamps
  genvar engine;

  generate
    for (engine = 2; engine < 4; engine = engine + 1) begin : gen_switched
      localparam BASE = ENGINE_OUTPUT_BITS * (engine - 2);

      assign switched_outputs[BASE+ENGINE_OUTPUT_BITS-1:BASE] = {
        raw_scan_out[2*engine+:2],
        raw_bist_fail[3*engine+:3],
        raw_sts_rows[16*engine+:16],
        raw_sts_idle[engine],
        raw_wf_out_tag[12*engine+:12],
        raw_wf_out_offer[engine],
        raw_wf_out_last[engine],
        raw_wf_out_data[28*engine+:28],
        raw_wf_out_valid[engine],
        raw_wf_in_ready[engine],
        raw_wf_in_src[2*engine+:2],
        raw_wf_in_row[12*engine+:12],
        raw_wf_in_req[engine],
        raw_ss_bytes[3*engine+:3],
        raw_ss_last[engine],
        raw_ss_data[64*engine+:64],
        raw_ss_valid[engine],
        raw_grp_room[engine],
        raw_grp_ready[engine]
      };

      assign {
        engine_scan_out[2*engine+:2],
        engine_fail[3*engine+:3],
        engine_rows[16*engine+:16],
        engine_idle[engine],
        engine_wf_out_tag[12*engine+:12],
        engine_wf_out_offer[engine],
        engine_wf_out_last[engine],
        engine_wf_out_data[28*engine+:28],
        engine_wf_out_valid[engine],
        engine_wf_in_ready[engine],
        engine_wf_in_src[2*engine+:2],
        engine_wf_in_row[12*engine+:12],
        engine_wf_in_req[engine],
        engine_ss_bytes[3*engine+:3],
        engine_ss_last[engine],
        engine_ss_data[64*engine+:64],
        engine_ss_valid[engine],
        engine_grp_room[engine],
        engine_grp_ready[engine]
      } = clamped_outputs[BASE+ENGINE_OUTPUT_BITS-1:BASE];
    end
  endgenerate

  // power control
  cabac_power_control #(
    .SWITCHED_WIDTH (SWITCHED_WIDTH)
  ) u_power_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .pwr_sw_rst_n     (pwr_sw_rst_n),
    .pwr_iso_en       (pwr_iso_en),
    .test_mode        (test_mode),
    .engine_enable    (engine_enable),
    .engine_idle      (engine_idle),
    .bist_active      (bist_busy),
    .switched_outputs (switched_outputs),
    .clamped_outputs  (clamped_outputs),
    .reset_n          (reset_n),
    .engine_reset_n   (engine_reset_n),
    .isolated         (isolated),
    .engine_clk       (engine_clk)
  );

  // coefficient bus
  cabac_distributor u_distributor (
    .clk             (clk),
    .reset_n         (reset_n),
    .engine_reset_n  (engine_reset_n),
    .engine_enable   (engine_enable),
    .engine_isolated (engine_isolated),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_engine     (coef_engine),
    .coef_kind       (coef_kind),
    .coef_room       (coef_room),
    .engine_pending  (engine_pending),
    .grp_valid       (grp_valid),
    .grp_ready       (engine_grp_ready),
    .grp_data        (grp_data),
    .grp_room        (engine_grp_room),
    .dropped_count   (dropped_count)
  );

  // substreams
  // An engine reads idle only once the hub holds nothing of it, so that software can power
  // engines 2 and 3 down without losing a record or the last word of a row.
  assign status_idle = engine_idle & ~engine_pending & stage_ready & ~{ss3_valid, ss2_valid, ss1_valid, ss0_valid};

  cabac_output_stage #(
    .WIDTH (68)
  ) u_output_stage_0 (
    .clk       (clk),
    .reset_n   (reset_n & engine_reset_n[0]),
    .in_valid  (engine_ss_valid[0]),
    .in_ready  (stage_ready[0]),
    .in_data   ({engine_ss_last[0], engine_ss_bytes[2:0], engine_ss_data[63:0]}),
    .out_valid (ss0_valid),
    .out_ready (ss0_ready),
    .out_data  ({ss0_last, ss0_bytes, ss0_data})
  );

  cabac_output_stage #(
    .WIDTH (68)
  ) u_output_stage_1 (
    .clk       (clk),
    .reset_n   (reset_n & engine_reset_n[1]),
    .in_valid  (engine_ss_valid[1]),
    .in_ready  (stage_ready[1]),
    .in_data   ({engine_ss_last[1], engine_ss_bytes[5:3], engine_ss_data[127:64]}),
    .out_valid (ss1_valid),
    .out_ready (ss1_ready),
    .out_data  ({ss1_last, ss1_bytes, ss1_data})
  );

  cabac_output_stage #(
    .WIDTH (68)
  ) u_output_stage_2 (
    .clk       (clk),
    .reset_n   (reset_n & engine_reset_n[2]),
    .in_valid  (engine_ss_valid[2]),
    .in_ready  (stage_ready[2]),
    .in_data   ({engine_ss_last[2], engine_ss_bytes[8:6], engine_ss_data[191:128]}),
    .out_valid (ss2_valid),
    .out_ready (ss2_ready),
    .out_data  ({ss2_last, ss2_bytes, ss2_data})
  );

  cabac_output_stage #(
    .WIDTH (68)
  ) u_output_stage_3 (
    .clk       (clk),
    .reset_n   (reset_n & engine_reset_n[3]),
    .in_valid  (engine_ss_valid[3]),
    .in_ready  (stage_ready[3]),
    .in_data   ({engine_ss_last[3], engine_ss_bytes[11:9], engine_ss_data[255:192]}),
    .out_valid (ss3_valid),
    .out_ready (ss3_ready),
    .out_data  ({ss3_last, ss3_bytes, ss3_data})
  );

  // wavefront saves
  cabac_wavefront_link u_wavefront_link (
    .clk             (clk),
    .reset_n         (reset_n),
    .engine_reset_n  (engine_reset_n),
    .engine_enable   (engine_enable),
    .engine_isolated (engine_isolated),
    .wf_in_req       (engine_wf_in_req),
    .wf_in_row       (engine_wf_in_row),
    .wf_in_src       (engine_wf_in_src),
    .wf_in_valid     (wf_in_valid),
    .wf_in_ready     (engine_wf_in_ready),
    .wf_in_data      (wf_in_data),
    .wf_in_last      (wf_in_last),
    .wf_out_req      (wf_out_req),
    .wf_out_row      (wf_out_row),
    .wf_out_valid    (engine_wf_out_valid),
    .wf_out_ready    (wf_out_ready),
    .wf_out_data     (engine_wf_out_data),
    .wf_out_last     (engine_wf_out_last),
    .wf_out_offer    (engine_wf_out_offer),
    .wf_out_tag      (engine_wf_out_tag)
  );

  // register port
  cabac_register_bridge u_register_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .reset_n      (reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  cabac_registers u_registers (
    .clk               (clk),
    .reset_n           (reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .engine_enable     (engine_enable),
    .bist_start        (bist_start),
    .engine_idle       (status_idle),
    .engine_in_reset   (~engine_reset_n),
    .switched_isolated (isolated),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_result),
    .bist_tested       (bist_tested),
    .dropped_count     (dropped_count),
    .engine_rows       (engine_rows)
  );

  // memory test
  cabac_memory_bist u_memory_bist (
    .clk             (clk),
    .reset_n         (reset_n),
    .start           (bist_start),
    .engine_isolated (engine_isolated),
    .engine_in_reset (~engine_reset_n),
    .engine_fail     (engine_fail),
    .bist_valid      (bist_valid),
    .bist_op         (bist_op),
    .bist_sram       (bist_sram),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_result),
    .tested          (bist_tested)
  );

  // Engine chains come out at the engine pins, and the hub chains are stitched after synthesis.
  assign scan_out = {4'b0000, engine_scan_out};

endmodule
