// =============================================================================
// interpolator_product.sv
// Miter of the interpolator and its product mutant
// =============================================================================

module interpolator_product (
  input  logic        clk_core,
  input  logic        rst_n,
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
  input  logic        res_ready
);

  logic       window_free [2];
  logic       res_valid [2];
  logic [5:0] res_x [2];
  logic [5:0] res_y [2];
  logic [1:0] res_class [2];
  logic [9:0] res_residual [2];

  // ---------------------------------------------------------------------------
  // Original and mutant on the same inputs
  // ---------------------------------------------------------------------------

  evp_interpolator u_original (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .window_start (window_start),
    .window_done  (window_done),
    .winner_class (winner_class),
    .winner_x     (winner_x),
    .winner_y     (winner_y),
    .best_cost    (best_cost),
    .patch_sum    (patch_sum),
    .patch_energy (patch_energy),
    .hold_load    (hold_load),
    .cost_hold0   (cost_hold0),
    .cost_hold1   (cost_hold1),
    .window_free  (window_free[0]),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready),
    .res_x        (res_x[0]),
    .res_y        (res_y[0]),
    .res_class    (res_class[0]),
    .res_residual (res_residual[0])
  );

  evp_interpolator_mutant u_mutant (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .window_start (window_start),
    .window_done  (window_done),
    .winner_class (winner_class),
    .winner_x     (winner_x),
    .winner_y     (winner_y),
    .best_cost    (best_cost),
    .patch_sum    (patch_sum),
    .patch_energy (patch_energy),
    .hold_load    (hold_load),
    .cost_hold0   (cost_hold0),
    .cost_hold1   (cost_hold1),
    .window_free  (window_free[1]),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready),
    .res_x        (res_x[1]),
    .res_y        (res_y[1]),
    .res_class    (res_class[1]),
    .res_residual (res_residual[1])
  );

  // ---------------------------------------------------------------------------
  // Start in reset with the clock low
  // ---------------------------------------------------------------------------

  // The clock gates' latches have no reset. With the clock low at the start
  // they are transparent, so both copies start with the same latch state.
  logic first;

  proof_start u_first (.first(first));

  always_comb begin
    if (first) assume (!rst_n && !clk_core);
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    output_window_free: assert (window_free[0] == window_free[1]);
    output_res_valid:   assert (res_valid[0] == res_valid[1]);
    output_res_x:       assert (res_x[0] == res_x[1]);
    output_res_y:       assert (res_y[0] == res_y[1]);
    output_res_class:   assert (res_class[0] == res_class[1]);
    output_residual:    assert (res_residual[0] == res_residual[1]);
  end

  // ---------------------------------------------------------------------------
  // Induction invariants
  // ---------------------------------------------------------------------------

  // The constant's bit enters the product at step 0 and is shifted once per
  // step, so after step k the copies differ by 2^(36 + k) modulo 2^48, which
  // is 0 once all 16 steps are done.
  logic [47:0] difference;

  assign difference = (u_original.step == 4'd0) ? 48'd0 : 48'd1 << (6'd35 + 6'(u_original.step));

  always_comb begin
    product_difference: assert (48'(u_mutant.product - u_original.product) == difference);
    step_outside_compute: assert (u_original.state == 2'd2 || u_original.step == 4'd0);

    assert (u_original.state == u_mutant.state);
    assert (u_original.step == u_mutant.step);
    assert (u_original.hold_valid == u_mutant.hold_valid);
    assert (u_original.second_pending == u_mutant.second_pending);
    assert (u_original.fine_count == u_mutant.fine_count);
    assert (u_original.numerator_x == u_mutant.numerator_x);
    assert (u_original.denominator_x == u_mutant.denominator_x);
    assert (u_original.numerator_y == u_mutant.numerator_y);
    assert (u_original.denominator_y == u_mutant.denominator_y);
    assert (u_original.window_sum == u_mutant.window_sum);
    assert (u_original.window_energy == u_mutant.window_energy);
    assert (u_original.remainder == u_mutant.remainder);
    assert (u_original.divisor == u_mutant.divisor);
    assert (u_original.quotient == u_mutant.quotient);
    assert (u_original.code_x == u_mutant.code_x);
    assert (u_original.u_gate_sums.u_cell.enable_latched == u_mutant.u_gate_sums.u_cell.enable_latched);
    assert (u_original.u_gate_patch.u_cell.enable_latched == u_mutant.u_gate_patch.u_cell.enable_latched);
    assert (u_original.u_gate_compute.u_cell.enable_latched == u_mutant.u_gate_compute.u_cell.enable_latched);
    assert (u_original.u_gate_divider.u_cell.enable_latched == u_mutant.u_gate_divider.u_cell.enable_latched);
    assert (u_original.u_gate_code.u_cell.enable_latched == u_mutant.u_gate_code.u_cell.enable_latched);
    assert (u_original.u_gate_result.u_cell.enable_latched == u_mutant.u_gate_result.u_cell.enable_latched);
  end

endmodule
