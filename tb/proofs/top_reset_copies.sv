// =============================================================================
// top_reset_copies.sv
// Core reset of the template crossing and the lanes
// =============================================================================

module top_reset_copies (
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
  // Previous step
  // ---------------------------------------------------------------------------

  logic first;
  logic core_reset_n;
  logic past_clk_core;
  logic past_reset_n;
  logic reset_edge;
  logic reset_edge_q;

  assign core_reset_n = dut.u_template_bus.rst_core_n;

  proof_start u_first (.first(first));
  proof_past u_past_clk (.d(clk_core), .q(past_clk_core));
  proof_past u_past_reset (.d(core_reset_n), .q(past_reset_n));
  proof_past u_past_edge (.d(reset_edge), .q(reset_edge_q));

  // A clk_core rising edge within the reset, after the step it fell
  assign reset_edge = !core_reset_n && !first && (reset_edge_q || (clk_core && !past_clk_core && !past_reset_n));

  // ---------------------------------------------------------------------------
  // One reset for the crossing and the lanes
  // ---------------------------------------------------------------------------

  // Power-up starts with both resets asserted, from any register state
  always_comb begin
    if (first) assume (!rst_core_n && !rst_reg_n);
  end

  // The reset rises only at a clk_core rising edge, and only after another
  // rising edge within the reset
  always_comb begin
    lane0_reset: assert (dut.lane_rst_n[0] == core_reset_n);
    lane1_reset: assert (dut.lane_rst_n[1] == core_reset_n);
    lane2_reset: assert (dut.lane_rst_n[2] == core_reset_n);
    lane3_reset: assert (dut.lane_rst_n[3] == core_reset_n);
    if (!first) begin
      stage2_after_stage1: assert (dut.u_core_reset_sync.stage1 || !dut.u_core_reset_sync.stage2);
      copy_after_stage2: assert (dut.u_core_reset_sync.stage2 || !core_reset_n);
      if (!core_reset_n && dut.u_core_reset_sync.stage1) stage1_after_edge: assert (reset_edge);
    end
    if (!first && core_reset_n && !past_reset_n) begin
      release_at_edge: assert (clk_core && !past_clk_core);
      edge_before_release: assert (reset_edge_q);
    end
  end

endmodule
