// =============================================================================
// top_write_after_run.v
// Whole BIST run, then one template write
// =============================================================================

// Read with the Verilog frontend for the global clock. Every input of the
// top's proof harness follows the step count, so that a bounded check walks
// exactly one trace from reset. clk_core toggles at every step and clk_reg
// every fifth, and the pin rises once both domains are out of reset. The
// write comes after mbist_done, while LOAD is still 1 and the block idle.

module top_write_after_run;

  localparam [15:0] CORE_RELEASE = 16'd40;
  localparam [15:0] REG_RELEASE  = 16'd100;
  localparam [15:0] PIN_RISE     = 16'd201;
  localparam [15:0] WRITE_FROM   = 16'd21000;

  reg [15:0] step  = 16'd0;
  reg [3:0]  phase = 4'd0;

  always @($global_clock) begin
    step  <= step + 16'd1;
    phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
  end

  top_lane_inputs u_proof (
    .clk_core    (step[0]),
    .rst_core_n  (step >= CORE_RELEASE),
    .clk_reg     (phase >= 4'd5),
    .rst_reg_n   (step >= REG_RELEASE),
    .reg_req     (step >= WRITE_FROM),
    .reg_write   (1'b1),
    .reg_addr    (16'h0000),
    .reg_wdata   (32'h0000_0000),
    .cand_valid  (1'b0),
    .cand_last   (1'b0),
    .cand_data   (64'd0),
    .evt_ready   (1'b0),
    .scan_in     (20'd0),
    .mbist_start (step >= PIN_RISE)
  );

endmodule
