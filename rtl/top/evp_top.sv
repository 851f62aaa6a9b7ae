// =============================================================================
// evp_top.sv
// Farnham-EVP block top level
// =============================================================================

module evp_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        cand_valid,
  input  logic        cand_last,
  input  logic [63:0] cand_data,
  output logic        cand_ready,
  input  logic        evt_ready,
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        test_mode,
  input  logic        scan_en,
  // Bits 19:16 feed the top's own chains, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mbist_start,
  output logic [19:0] scan_out,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic       core_pin_rst_n;
  logic       core_edge_rst_n;
  logic       reg_rst_n;
  logic [4:0] core_reset_copy_q;
  logic       core_rst_n;
  logic [3:0] lane_rst_n;

  // Follows the pin at once, and gates four outputs only
  evp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_pin_rst_n)
  );

  // The clk_core logic takes its reset only at a clock edge, in both
  // directions, so that no SRAM input can move between edges when rst_core_n
  // falls. The pin is sampled like any asynchronous input.
  evp_sync u_core_reset_edge_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (rst_core_n),
    .data_out (core_edge_rst_n)
  );

  evp_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // One copy for the top and one per lane, all asserted and released at the
  // same edge. The copies are scan flops, so test_mode holds their outputs
  // inactive to keep shift from resetting the block.
  always_ff @(posedge clk_core) begin
    core_reset_copy_q <= {5{core_edge_rst_n}};
  end

  assign core_rst_n = core_reset_copy_q[0] | test_mode;
  assign lane_rst_n = core_reset_copy_q[4:1] | {4{test_mode}};

  // ===========================================================================
  // Candidate path
  // ===========================================================================

  logic         input_ready;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         beat_last;
  logic [199:0] patch_pixels;
  logic [11:0]  patch_x;
  logic [11:0]  patch_y;
  logic [15:0]  patch_tag;
  logic         patch_take;
  logic [7:0]   framing_count_gray;
  logic         sums_valid;
  logic [15:0]  patch_sum;
  logic [23:0]  patch_energy;
  logic         streams_stop;
  logic         streams_quiet;

  evp_input_stage u_input_stage (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cand_valid         (cand_valid),
    .cand_last          (cand_last),
    .cand_data          (cand_data),
    .cand_ready         (input_ready),
    .streams_stop       (streams_stop),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_last          (beat_last),
    .patch_pixels       (patch_pixels),
    .patch_x            (patch_x),
    .patch_y            (patch_y),
    .patch_tag          (patch_tag),
    .patch_take         (patch_take),
    .framing_count_gray (framing_count_gray)
  );

  // Both stream ports close as soon as rst_core_n falls, ahead of the edge at
  // which the clk_core logic takes the reset, and from power-up on.
  assign cand_ready = input_ready & core_pin_rst_n;

  evp_preprocessor u_preprocessor (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .patch_pixels (patch_pixels),
    .sums_valid   (sums_valid),
    .patch_sum    (patch_sum),
    .patch_energy (patch_energy),
    .patch_take   (patch_take)
  );

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  logic         core_run;
  logic         bist_active;
  logic [3:0]   cand_free;
  logic [3:0]   cand_load;
  logic [199:0] cand_pixels;
  logic [15:0]  cand_sum;
  logic [23:0]  cand_energy;
  logic         tag_full;
  logic         tag_empty;
  logic         tag_push;
  logic [39:0]  tag_push_data;
  logic         tag_pop;
  logic [39:0]  tag_head;

  evp_dispatcher u_dispatcher (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sums_valid   (sums_valid),
    .patch_pixels (patch_pixels),
    .patch_sum    (patch_sum),
    .patch_energy (patch_energy),
    .patch_x      (patch_x),
    .patch_y      (patch_y),
    .patch_tag    (patch_tag),
    .patch_take   (patch_take),
    .load_active  (~core_run),
    .bist_active  (bist_active),
    .cand_free    (cand_free),
    .cand_load    (cand_load),
    .cand_pixels  (cand_pixels),
    .cand_sum     (cand_sum),
    .cand_energy  (cand_energy),
    .tag_full     (tag_full),
    .tag_push     (tag_push),
    .tag_data     (tag_push_data)
  );

  evp_tag_fifo u_tag_fifo (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (tag_push),
    .push_data (tag_push_data),
    .pop       (tag_pop),
    .head_data (tag_head),
    .empty     (tag_empty),
    .full      (tag_full)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic        tw_valid;
  logic [10:0] tw_addr;
  logic [31:0] tw_data;
  logic [3:0]  res_valid;
  logic [3:0]  res_ready;
  logic [5:0]  res_x [4];
  logic [5:0]  res_y [4];
  logic [1:0]  res_class [4];
  logic [9:0]  res_residual [4];
  logic        mbist_enable;
  logic [8:0]  mbist_addr;
  logic        mbist_write;
  logic        mbist_read;
  logic        mbist_value;
  logic        mbist_background;
  logic [9:0]  memory_fail;

  logic [1:0]  lane_fail [4];

  evp_lane u_lane0 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[0]),
    .cand_load        (cand_load[0]),
    .cand_free        (cand_free[0]),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (res_valid[0]),
    .res_ready        (res_ready[0]),
    .res_x            (res_x[0]),
    .res_y            (res_y[0]),
    .res_class        (res_class[0]),
    .res_residual     (res_residual[0]),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (lane_fail[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  evp_lane u_lane1 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[1]),
    .cand_load        (cand_load[1]),
    .cand_free        (cand_free[1]),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (res_valid[1]),
    .res_ready        (res_ready[1]),
    .res_x            (res_x[1]),
    .res_y            (res_y[1]),
    .res_class        (res_class[1]),
    .res_residual     (res_residual[1]),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (lane_fail[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  evp_lane u_lane2 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[2]),
    .cand_load        (cand_load[2]),
    .cand_free        (cand_free[2]),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (res_valid[2]),
    .res_ready        (res_ready[2]),
    .res_x            (res_x[2]),
    .res_y            (res_y[2]),
    .res_class        (res_class[2]),
    .res_residual     (res_residual[2]),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (lane_fail[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  evp_lane u_lane3 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[3]),
    .cand_load        (cand_load[3]),
    .cand_free        (cand_free[3]),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (res_valid[3]),
    .res_ready        (res_ready[3]),
    .res_x            (res_x[3]),
    .res_y            (res_y[3]),
    .res_class        (res_class[3]),
    .res_residual     (res_residual[3]),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (lane_fail[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  assign memory_fail[7:0] = {lane_fail[3], lane_fail[2], lane_fail[1], lane_fail[0]};

  // ===========================================================================
  // Events
  // ===========================================================================

  logic        collector_empty;
  logic        event_valid;
  logic [63:0] event_data;
  logic        event_accept;

  evp_collector u_collector (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_x        (res_x),
    .res_y        (res_y),
    .res_class    (res_class),
    .res_residual (res_residual),
    .tag_head     (tag_head),
    .tag_pop      (tag_pop),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_accept (event_accept),
    .empty        (collector_empty)
  );

  logic buffer_valid;

  evp_event_buffer u_event_buffer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_valid      (event_valid),
    .write_data       (event_data),
    .write_accept     (event_accept),
    .evt_valid        (buffer_valid),
    .evt_data         (evt_data),
    .evt_ready        (evt_ready),
    .streams_stop     (streams_stop),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (memory_fail[9:8])
  );

  assign evt_valid = buffer_valid & core_pin_rst_n;

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  logic bist_done;
  logic bist_fail;

  evp_mbist u_mbist (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .mbist_start      (mbist_start),
    .mbist_done       (bist_done),
    .mbist_fail       (bist_fail),
    .bist_active      (bist_active),
    .streams_stop     (streams_stop),
    .streams_quiet    (streams_quiet),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .memory_fail      (memory_fail)
  );

  // Both outputs read 0 while rst_core_n is low, from power-up on
  assign mbist_done = bist_done & core_pin_rst_n;
  assign mbist_fail = bist_fail & core_pin_rst_n;

  // ===========================================================================
  // Register port and template crossing
  // ===========================================================================

  // Idle means no candidate in any lane, the tag FIFO or the collector
  logic block_idle;
  logic core_idle_q;

  assign block_idle = tag_empty & collector_empty;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= block_idle;
    end
  end

  logic run;
  logic tw_start;
  logic tw_ready;
  logic tw_busy;
  logic tw_done;
  logic tw_dropped;

  evp_reg_port u_reg_port (
    .clk               (clk_reg),
    .rst_n             (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .write_bit         (reg_wdata[0]),
    .unmapped_bit      (reg_wdata[1]),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .mbist_start       (mbist_start),
    .core_quiet        (streams_quiet),
    .core_idle         (core_idle_q),
    .core_run          (core_run),
    .core_mbist_done   (bist_done),
    .core_mbist_fail   (bist_fail),
    .core_framing_gray (framing_count_gray),
    .run               (run),
    .tw_start          (tw_start),
    .tw_ready          (tw_ready),
    .tw_busy           (tw_busy),
    .tw_done           (tw_done),
    .tw_dropped        (tw_dropped)
  );

  evp_template_bus u_template_bus (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .request_start   (tw_start),
    .request_addr    (reg_addr[10:0]),
    .request_data    (reg_wdata),
    .request_ready   (tw_ready),
    .request_busy    (tw_busy),
    .request_done    (tw_done),
    .request_dropped (tw_dropped),
    .run             (run),
    .block_idle      (block_idle),
    .bist_quiet      (streams_quiet),
    .core_run        (core_run),
    .tw_valid        (tw_valid),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
