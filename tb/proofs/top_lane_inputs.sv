// =============================================================================
// top_lane_inputs.sv
// Template writes and BIST enable at the lane ports
// =============================================================================

module top_lane_inputs (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        cand_valid,
  input  logic        cand_last,
  input  logic [63:0] cand_data,
  input  logic        evt_ready,
  input  logic [19:0] scan_in,
  input  logic        mbist_start
);

  evp_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (),
    .reg_rdata   (),
    .cand_valid  (cand_valid),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .cand_ready  (),
    .evt_ready   (evt_ready),
    .evt_valid   (),
    .evt_data    (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .mbist_start (mbist_start),
    .scan_out    (),
    .mbist_done  (),
    .mbist_fail  ()
  );

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  logic       first;
  logic       past_clk_core;
  logic       core_edge;
  logic [4:0] core_low_edges;
  logic [3:0] reg_low_edges;
  logic       armed;
  logic       armed_q;

  proof_start u_first (.first(first));
  proof_past u_past_clk (.d(clk_core), .q(past_clk_core));
  proof_past u_past_armed (.d(armed), .q(armed_q));

  assign core_edge = !first && clk_core && !past_clk_core;

  // Edges that took each reset low since the start, up to its minimum length
  initial core_low_edges = 5'd0;
  initial reg_low_edges  = 4'd0;

  always_ff @(posedge clk_core) begin
    if (core_low_edges != 5'd16) core_low_edges <= core_low_edges + 5'd1;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_low_edges != 4'd8) reg_low_edges <= reg_low_edges + 4'd1;
  end

  // Both resets asserted from the start and held for their minimum lengths,
  // from any register state. The clocks start low, so that no edge at the
  // first step takes a pin value from before the start.
  always_comb begin
    if (first) assume (!clk_core && !clk_reg);
    if (core_low_edges != 5'd16) assume (!rst_core_n);
    if (reg_low_edges != 4'd8) assume (!rst_reg_n);
  end

  // The reset copies have no clear and hold their start values until the
  // third edge, so the checks start at the first edge at which all five are
  // low, and stay on through every later reset.
  assign armed = !first && (armed_q || (core_edge && dut.core_reset_copy_q == 5'd0));

  // ---------------------------------------------------------------------------
  // Candidates held by each lane and BIST history, counted at the lane ports
  // ---------------------------------------------------------------------------

  logic [3:0] lane_reset_n;
  logic [3:0] cand_load;
  logic [3:0] res_valid;
  logic [3:0] res_ready;
  logic [4:0] outstanding [4];
  logic [7:0] held;
  logic       mbist_enable;
  logic       enable_q1;
  logic       enable_q2;
  logic       bist_seen;

  assign lane_reset_n = dut.lane_rst_n;
  assign cand_load    = dut.cand_load;
  assign res_valid    = dut.res_valid;
  assign res_ready    = dut.res_ready;
  assign mbist_enable = dut.mbist_enable;

  for (genvar i = 0; i < 4; i++) begin : g_count
    always_ff @(posedge clk_core or negedge lane_reset_n[i]) begin
      if (!lane_reset_n[i]) outstanding[i] <= '0;
      else                  outstanding[i] <= outstanding[i] + 5'(cand_load[i]) - 5'(res_valid[i] && res_ready[i]);
    end
  end

  always_ff @(posedge clk_core or negedge lane_reset_n[0]) begin
    if (!lane_reset_n[0]) begin
      enable_q1 <= 1'b0;
      enable_q2 <= 1'b0;
    end else begin
      enable_q1 <= mbist_enable;
      enable_q2 <= enable_q1;
    end
  end

  // Set once the BIST controller has left IDLE, until the next core reset
  always_ff @(posedge clk_core or negedge lane_reset_n[0]) begin
    if (!lane_reset_n[0])                bist_seen <= 1'b0;
    else if (dut.u_mbist.state_q != 3'd0) bist_seen <= 1'b1;
  end

  assign held = 8'(outstanding[0]) + 8'(outstanding[1]) + 8'(outstanding[2]) + 8'(outstanding[3])
                + 8'(cand_load[0]) + 8'(cand_load[1]) + 8'(cand_load[2]) + 8'(cand_load[3]);

  // ---------------------------------------------------------------------------
  // What the lane proof shows of each lane
  // ---------------------------------------------------------------------------

  // A lane offers a result only while it holds a candidate
  always_comb begin
    if (armed) begin
      if (res_valid[0]) assume (outstanding[0] != 5'd0);
      if (res_valid[1]) assume (outstanding[1] != 5'd0);
      if (res_valid[2]) assume (outstanding[2] != 5'd0);
      if (res_valid[3]) assume (outstanding[3] != 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // What the lane proof assumes of its inputs
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_lane
    always_comb begin
      if (armed) begin
        if (dut.tw_valid) write_when_empty: assert (outstanding[i] == 5'd0 && !cand_load[i]);
        if (cand_load[i]) held_at_most_16: assert (outstanding[i] < 5'd16);
      end
    end
  end

  always_comb begin
    if (armed) begin
      if (dut.tw_valid) write_after_bist: assert (!mbist_enable && !enable_q1 && !enable_q2);
      lane_bist_in_run: assert (!mbist_enable || dut.u_mbist.state_q != 3'd0);
      no_write_after_bist: assert (!dut.tw_valid || !bist_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Induction invariants
  // ---------------------------------------------------------------------------

  always_comb begin
    if (armed) begin
      tags_held: assert (held == 8'(dut.u_tag_fifo.count_q) && held <= 8'd16);
      load_in_turn: assert (cand_load == 4'd0 || cand_load == 4'd1 << (dut.u_dispatcher.turn_q - 2'd1));
      ready_in_turn: assert (dut.u_collector.res_ready_q == 4'd0 || dut.u_collector.res_ready_q == 4'd1 << dut.u_collector.turn_q);
      lane_resets: assert (lane_reset_n == {4{dut.core_rst_n}});
      bist_state_valid: assert (dut.u_mbist.state_q <= 3'd4);
      idle_after_release: assert (dut.u_mbist.state_q != 3'd0 || (dut.u_mbist.delay_q == 3'd0 && !mbist_enable && !enable_q1 && !enable_q2));
      release_history: assert (dut.u_mbist.state_q != 3'd4
                               || ((dut.u_mbist.delay_q < 3'd1 || !mbist_enable)
                                   && (dut.u_mbist.delay_q < 3'd2 || !enable_q1)
                                   && (dut.u_mbist.delay_q < 3'd3 || !enable_q2)));
      write_outside_run: assert (!dut.tw_valid || dut.u_mbist.state_q == 3'd0
                                 || (dut.u_mbist.state_q == 3'd1 && dut.u_mbist.delay_q == 3'd0));
      quiet_in_run: assert (dut.u_mbist.state_q == 3'd0 || dut.u_mbist.quiet_q);
      quiet_after_bist: assert (!bist_seen || dut.u_mbist.quiet_q);
    end
  end

endmodule
