// =============================================================================
// lane_decision.sv
// decision_ready at the start of a coarse pass
// =============================================================================

module lane_decision (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         cand_load,
  input  logic [199:0] cand_pixels,
  input  logic [15:0]  cand_sum,
  input  logic [23:0]  cand_energy,
  input  logic         tw_valid,
  input  logic [10:0]  tw_addr,
  input  logic [31:0]  tw_data,
  input  logic         res_ready,
  input  logic         mbist_enable,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic         mbist_value,
  input  logic         mbist_background,
  input  logic [3:0]   scan_in
);

  evp_lane u_lane (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .cand_load        (cand_load),
    .cand_free        (),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (),
    .res_ready        (res_ready),
    .res_x            (),
    .res_y            (),
    .res_class        (),
    .res_residual     (),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         ()
  );

  // ---------------------------------------------------------------------------
  // BIST since the last reset
  // ---------------------------------------------------------------------------

  logic first;
  logic bist_seen;

  proof_start u_first (.first(first));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)            bist_seen <= 1'b0;
    else if (mbist_enable) bist_seen <= 1'b1;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  // ---------------------------------------------------------------------------
  // The mutated term matters only after a BIST run
  // ---------------------------------------------------------------------------

  // With '~coarse_begin' stuck at 1, decision_ready differs from the original
  // only in a cycle with these four conditions
  logic differs;

  assign differs = u_lane.u_argmin.decision_ready && !u_lane.u_argmin.fine_start
                   && u_lane.u_argmin.coarse_begin && !u_lane.u_argmin.coarse_end;

  always_comb begin
    if (!first) begin
`ifdef PROOF_FAULT
      decision_after_bist: assert (!differs);
`else
      decision_after_bist: assert (!differs || bist_seen);
`endif
    end
  end

endmodule
