// =============================================================================
// lane_read_next.sv
// Read path of the lane and its read_next mutant
// =============================================================================

// The patch buffer, correlators, argmin and interpolator are stubs with free
// outputs, the same in both copies. Their inputs are compared instead, the
// correlators' read data only where a correlator uses it, which the
// correlator proof covers.

module lane_read_next (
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

  typedef struct packed {
    logic       cand_free;
    logic       res_valid;
    logic [5:0] res_x;
    logic [5:0] res_y;
    logic [1:0] res_class;
    logic [9:0] res_residual;
    logic [1:0] mbist_fail;
  } outputs_t;

  outputs_t out_o;
  outputs_t out_m;

  evp_lane u_original (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .cand_load        (cand_load),
    .cand_free        (out_o.cand_free),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (out_o.res_valid),
    .res_ready        (res_ready),
    .res_x            (out_o.res_x),
    .res_y            (out_o.res_y),
    .res_class        (out_o.res_class),
    .res_residual     (out_o.res_residual),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (out_o.mbist_fail),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         ()
  );

  evp_lane_read_next u_mutant (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .cand_load        (cand_load),
    .cand_free        (out_m.cand_free),
    .cand_pixels      (cand_pixels),
    .cand_sum         (cand_sum),
    .cand_energy      (cand_energy),
    .tw_valid         (tw_valid),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .res_valid        (out_m.res_valid),
    .res_ready        (res_ready),
    .res_x            (out_m.res_x),
    .res_y            (out_m.res_y),
    .res_class        (out_m.res_class),
    .res_residual     (out_m.res_residual),
    .mbist_enable     (mbist_enable),
    .mbist_addr       (mbist_addr),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_value      (mbist_value),
    .mbist_background (mbist_background),
    .mbist_fail       (out_m.mbist_fail),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         ()
  );

  // ---------------------------------------------------------------------------
  // Beats two cycles back, and BIST since the last reset
  // ---------------------------------------------------------------------------

  logic       first;
  logic       beat_q1;
  logic       beat_q2;
  logic       bist_seen;
  logic [1:0] alone;

  proof_start u_first (.first(first));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_q1   <= 1'b0;
      beat_q2   <= 1'b0;
      bist_seen <= 1'b0;
      alone     <= 2'b00;
    end else begin
      beat_q1   <= u_original.beat_valid;
      beat_q2   <= beat_q1;
      bist_seen <= bist_seen | mbist_enable;
      alone[0]  <= !u_original.u_sram0.capture && (alone[0] || u_mutant.u_sram0.capture);
      alone[1]  <= !u_original.u_sram1.capture && (alone[1] || u_mutant.u_sram1.capture);
    end
  end

  // alone[s]: the mutant has captured read data of SRAM s that the original
  // has not, since their last capture in common

  // ---------------------------------------------------------------------------
  // Start, stub outputs and SRAM reads
  // ---------------------------------------------------------------------------

  // Both copies write their SRAMs alike, which the assertions below show, so
  // a read that both make of one address returns the same word. The original
  // captures read data only after such a read.
  always_comb begin
    if (first) assume (!rst_n && !clk_core);
    assume (u_original.u_patch_buffer.free_value == u_mutant.u_patch_buffer.free_value);
    assume (u_original.u_correlator0.free_value == u_mutant.u_correlator0.free_value);
    assume (u_original.u_correlator1.free_value == u_mutant.u_correlator1.free_value);
    assume (u_original.u_argmin.free_value == u_mutant.u_argmin.free_value);
    assume (u_original.u_interpolator.free_value == u_mutant.u_interpolator.free_value);
    if (u_original.u_sram0.capture) assume (u_original.u_sram0.macro_data == u_mutant.u_sram0.macro_data);
    if (u_original.u_sram1.capture) assume (u_original.u_sram1.macro_data == u_mutant.u_sram1.macro_data);
  end

  // ---------------------------------------------------------------------------
  // Outputs, unit inputs and SRAM pins
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      outputs: assert (out_o == out_m);
      patch_buffer_inputs: assert (u_original.u_patch_buffer.inputs_seen == u_mutant.u_patch_buffer.inputs_seen);
      argmin_inputs: assert (u_original.u_argmin.inputs_seen == u_mutant.u_argmin.inputs_seen);
      interpolator_inputs: assert (u_original.u_interpolator.inputs_seen == u_mutant.u_interpolator.inputs_seen);
      correlator0_inputs: assert (u_original.u_correlator0.inputs_seen == u_mutant.u_correlator0.inputs_seen);
      correlator1_inputs: assert (u_original.u_correlator1.inputs_seen == u_mutant.u_correlator1.inputs_seen);
      read_data0_used: assert (!beat_q2 || bist_seen || u_original.read_data0 == u_mutant.read_data0);
      read_data1_used: assert (!beat_q2 || bist_seen || u_original.read_data1 == u_mutant.read_data1);
`include "lane_read_next_pins.svh"
    end
  end

  // ---------------------------------------------------------------------------
  // Induction invariants
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      read_in_beat: assert (u_original.u_sequencer.read == u_original.beat_valid);
      mutant_reads: assert (!u_original.u_sequencer.read || u_mutant.u_sequencer.read);
      mutant_captures0: assert (!u_original.u_sram0.capture || u_mutant.u_sram0.capture);
      mutant_captures1: assert (!u_original.u_sram1.capture || u_mutant.u_sram1.capture);
      mutant_latch0: assert (!u_original.u_sram0.u_gate_capture.u_cell.enable_latched
                             || u_mutant.u_sram0.u_gate_capture.u_cell.enable_latched);
      mutant_latch1: assert (!u_original.u_sram1.u_gate_capture.u_cell.enable_latched
                             || u_mutant.u_sram1.u_gate_capture.u_cell.enable_latched);
      block_after_bist: assert (!u_original.u_sequencer.block || bist_seen);
      beat_capture0: assert (!beat_q1 || bist_seen || u_original.u_sram0.capture);
      beat_capture1: assert (!beat_q1 || bist_seen || u_original.u_sram1.capture);
      same_data0: assert (alone[0] || u_original.read_data0 == u_mutant.read_data0);
      same_data1: assert (alone[1] || u_original.read_data1 == u_mutant.read_data1);
      compare_data0: assert (!u_original.u_sram0.compare || !alone[0]);
      compare_data1: assert (!u_original.u_sram1.compare || !alone[1]);
      compare_capture0: assert (!u_original.u_sram0.compare_pending || u_original.u_sram0.capture);
      compare_capture1: assert (!u_original.u_sram1.compare_pending || u_original.u_sram1.capture);
`include "lane_read_next_registers.svh"
    end
  end

endmodule
