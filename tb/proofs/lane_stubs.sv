// =============================================================================
// lane_stubs.sv
// Lane units with free outputs for the read proof
// =============================================================================

// Each stub shows its inputs as one vector and takes its outputs from one
// free vector, so that a miter can compare the inputs of both copies and
// give both copies the same outputs.

module evp_patch_buffer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cand_load,
  input  logic [199:0] cand_pixels,
  input  logic [15:0]  cand_sum,
  input  logic [23:0]  cand_energy,
  output logic         cand_free,
  input  logic         swap,
  output logic         next_full,
  output logic [199:0] pixels,
  output logic [15:0]  patch_sum,
  output logic [23:0]  patch_energy
);

  logic [255:0] free_value;
  logic [242:0] inputs_seen;

  proof_free64 u_free0 (.value(free_value[63:0]));
  proof_free64 u_free1 (.value(free_value[127:64]));
  proof_free64 u_free2 (.value(free_value[191:128]));
  proof_free64 u_free3 (.value(free_value[255:192]));

  assign {cand_free, next_full, pixels, patch_sum, patch_energy} = free_value[241:0];
  assign inputs_seen = {rst_n, cand_load, cand_pixels, cand_sum, cand_energy, swap};

endmodule

module evp_correlator #(
  parameter int MULTIPLIERS = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_word,
  input  logic         beat_half,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_fine,
  input  logic [199:0] pixels,
  input  logic [15:0]  patch_sum,
  input  logic [63:0]  read_data,
  input  logic [31:0]  min_cost,
  output logic         cost_valid,
  output logic [31:0]  cost,
  output logic         cost_better,
  output logic         hold_load,
  output logic [31:0]  cost_hold
);

  logic [127:0] free_value;
  logic [255:0] inputs_seen;

  proof_free64 u_free0 (.value(free_value[63:0]));
  proof_free64 u_free1 (.value(free_value[127:64]));

  assign {cost_valid, cost, cost_better, hold_load, cost_hold} = free_value[66:0];
  assign inputs_seen = {rst_n, beat_valid, beat_word, beat_half, beat_first, beat_last, beat_fine,
                        pixels, patch_sum, min_cost};

endmodule

module evp_argmin (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cost_valid,
  input  logic [31:0] cost0,
  input  logic [31:0] cost1,
  input  logic [1:0]  cost_better,
  input  logic        beat_fine,
  input  logic        beat_pass_first,
  input  logic        beat_pass_last,
  output logic [31:0] min_cost0,
  output logic [31:0] min_cost1,
  output logic        decision_ready,
  output logic [7:0]  index0,
  output logic [7:0]  index1,
  output logic        pick1,
  input  logic        fine_start,
  output logic [1:0]  winner_class,
  output logic [2:0]  winner_x,
  output logic [2:0]  winner_y,
  output logic [31:0] best_cost,
  output logic        window_start,
  output logic        window_done
);

  logic [127:0] free_value;
  logic [72:0]  inputs_seen;

  proof_free64 u_free0 (.value(free_value[63:0]));
  proof_free64 u_free1 (.value(free_value[127:64]));

  assign {min_cost0, min_cost1, decision_ready, index0, index1, pick1, winner_class, winner_x, winner_y,
          best_cost, window_start, window_done} = free_value[123:0];
  assign inputs_seen = {rst_n, cost_valid, cost0, cost1, cost_better, beat_fine, beat_pass_first,
                        beat_pass_last, fine_start};

endmodule

module evp_interpolator (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        window_start,
  input  logic        window_done,
  input  logic [1:0]  winner_class,
  input  logic [2:0]  winner_x,
  input  logic [2:0]  winner_y,
  input  logic [31:0] best_cost,
  input  logic [15:0] patch_sum,
  input  logic [23:0] patch_energy,
  input  logic        hold_load,
  input  logic [31:0] cost_hold0,
  input  logic [31:0] cost_hold1,
  output logic        window_free,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_x,
  output logic [5:0]  res_y,
  output logic [1:0]  res_class,
  output logic [9:0]  res_residual
);

  logic [63:0]  free_value;
  logic [148:0] inputs_seen;

  proof_free64 u_free0 (.value(free_value));

  assign {window_free, res_valid, res_x, res_y, res_class, res_residual} = free_value[25:0];
  assign inputs_seen = {rst_n, window_start, window_done, winner_class, winner_x, winner_y, best_cost,
                        patch_sum, patch_energy, hold_load, cost_hold0, cost_hold1, res_ready};

endmodule
