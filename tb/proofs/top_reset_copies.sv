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
  // Clock edges and the pin as they take it
  // ---------------------------------------------------------------------------

  logic       first;
  logic       past_clk_core;
  logic       core_edge;
  logic [4:0] copies;
  logic [4:0] past_copies;
  logic       core_reset_n;
  logic       past_reset_n;
  logic       reset_edge;
  logic       reset_edge_q;
  logic [2:0] edges;
  logic [4:0] taken;

  assign copies       = dut.core_reset_copy_q;
  assign core_reset_n = dut.u_template_bus.rst_core_n;

  proof_start u_first (.first(first));
  proof_past u_past_clk (.d(clk_core), .q(past_clk_core));
  proof_past u_past_reset (.d(core_reset_n), .q(past_reset_n));
  proof_past u_past_edge (.d(reset_edge), .q(reset_edge_q));

  for (genvar i = 0; i < 5; i++) begin : g_past_copy
    proof_past u_past (.d(copies[i]), .q(past_copies[i]));
  end

  assign core_edge = !first && clk_core && !past_clk_core;

  // A clk_core rising edge within the reset, after the step it fell
  assign reset_edge = !core_reset_n && !first && (reset_edge_q || (core_edge && !past_reset_n));

  // Edges since the start, up to 7, and the pin at the last five edges,
  // taken[0] at the latest. These sample the pin exactly as the synchronizer's
  // first stage does, so a late resolution of that stage is the pin moving
  // one solver step later.
  initial edges = 3'd0;

  always_ff @(posedge clk_core) begin
    if (edges != 3'd7) edges <= edges + 3'd1;
    taken <= {taken[3:0], rst_core_n};
  end

  // The clock starts low, so that no edge at the first step takes a pin value
  // from before the start
  always_comb begin
    if (first) assume (!clk_core);
  end

  // ---------------------------------------------------------------------------
  // One reset for the crossing and the lanes
  // ---------------------------------------------------------------------------

  // From any register state. The pin-following synchronizer is a cut point
  // in the script, so nothing here depends on it.
  always_comb begin
    if (!first) copies_at_edge: assert (copies == past_copies || core_edge);

    if (edges >= 3'd1) begin
      copies_equal: assert (copies == {5{copies[0]}});
      lane0_reset: assert (dut.lane_rst_n[0] == core_reset_n);
      lane1_reset: assert (dut.lane_rst_n[1] == core_reset_n);
      lane2_reset: assert (dut.lane_rst_n[2] == core_reset_n);
      lane3_reset: assert (dut.lane_rst_n[3] == core_reset_n);
      stage1_taken: assert (dut.u_core_reset_edge_sync.stage1 == taken[0]);
    end

    if (edges >= 3'd2) stage2_taken: assert (dut.u_core_reset_edge_sync.stage2 == taken[1]);

    if (edges >= 3'd3) follows_pin: assert (core_reset_n == taken[2]);

    // Entry and release at the third edge, counted from the first edge that
    // takes the new pin value
    if (edges >= 3'd4) begin
      entry_at_third_edge: assert ((past_reset_n && !core_reset_n) == (core_edge && taken[3] && !taken[2]));
      release_at_third_edge: assert ((!past_reset_n && core_reset_n) == (core_edge && !taken[3] && taken[2]));
      if (!taken[3] && !taken[2]) edge_within: assert (reset_edge);
    end

    // A pin taken low at two edges or more, as its minimum length ensures,
    // gives a reset with another edge within it before the release
    if (edges >= 3'd5 && !past_reset_n && core_reset_n && !taken[4]) edge_before_release: assert (reset_edge_q);
  end

endmodule
