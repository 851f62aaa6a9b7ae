// =============================================================================
// lane_write_block.sv
// Template write waiting while BIST blocks the lane
// =============================================================================

module lane_write_block (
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

  logic res_valid;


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
    .res_valid        (res_valid),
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
  // Candidates held and BIST history, counted at the ports
  // ---------------------------------------------------------------------------

  logic       first;
  logic [4:0] outstanding;
  logic       enable_q1;
  logic       enable_q2;

  proof_start u_first (.first(first));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      enable_q1   <= 1'b0;
      enable_q2   <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(cand_load) - 5'(res_valid && res_ready);
      enable_q1   <= mbist_enable;
      enable_q2   <= enable_q1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane inputs as the top drives them
  // ---------------------------------------------------------------------------

  // The top's lane inputs proof shows these: a template write only while the
  // lane holds no candidate and none is being loaded, and at least three
  // cycles after mbist_enable was last high; at most 16 candidates held.
  always_comb begin
    if (first) assume (!rst_n);
    if (tw_valid) assume (outstanding == 5'd0 && !cand_load && !mbist_enable && !enable_q1 && !enable_q2);
    if (cand_load) assume (outstanding < 5'd16);
  end

  // ---------------------------------------------------------------------------
  // The mutated term, and what the top proof assumes of the lane
  // ---------------------------------------------------------------------------

  // With 'block' stuck at 0 in write_issue, the lane differs from the
  // original only in a cycle with a write pending, the sequencer idle and
  // block high
  logic differs;

  assign differs = u_lane.u_sequencer.write_pending && u_lane.u_sequencer.state == 2'd0
                   && u_lane.u_sequencer.block;

  always_comb begin
    if (!first) begin
      write_not_blocked: assert (!differs);
      result_held: assert (!res_valid || outstanding != 5'd0);
    end
  end

endmodule
