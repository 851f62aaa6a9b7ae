// =============================================================================
// template_bus_reset.sv
// Miter of the template crossing and its unreset tw_valid
// =============================================================================

module template_bus_reset (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_request_n,
  input  logic        request_start,
  input  logic [10:0] request_addr,
  input  logic [31:0] request_data,
  input  logic        run,
  input  logic        block_idle,
  input  logic        bist_quiet
);

  logic        request_ready [2];
  logic        request_busy [2];
  logic        request_done [2];
  logic        request_dropped [2];
  logic        core_run [2];
  logic        tw_valid [2];
  logic [10:0] tw_addr [2];
  logic [31:0] tw_data [2];

  // ---------------------------------------------------------------------------
  // Core reset as the top delivers it
  // ---------------------------------------------------------------------------

  // A clk_core flip-flop with asynchronous clear, as the top's reset copy,
  // which the reset copies proof shows the crossing and every lane receive
  logic rst_core_n;

  always_ff @(posedge clk_core or negedge rst_core_request_n) begin
    if (!rst_core_request_n) rst_core_n <= 1'b0;
    else                     rst_core_n <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Original and mutant on the same inputs
  // ---------------------------------------------------------------------------

  evp_template_bus u_original (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .request_start   (request_start),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .request_ready   (request_ready[0]),
    .request_busy    (request_busy[0]),
    .request_done    (request_done[0]),
    .request_dropped (request_dropped[0]),
    .run             (run),
    .block_idle      (block_idle),
    .bist_quiet      (bist_quiet),
    .core_run        (core_run[0]),
    .tw_valid        (tw_valid[0]),
    .tw_addr         (tw_addr[0]),
    .tw_data         (tw_data[0])
  );

  evp_template_bus_mutant u_mutant (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .request_start   (request_start),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .request_ready   (request_ready[1]),
    .request_busy    (request_busy[1]),
    .request_done    (request_done[1]),
    .request_dropped (request_dropped[1]),
    .run             (run),
    .block_idle      (block_idle),
    .bist_quiet      (bist_quiet),
    .core_run        (core_run[1]),
    .tw_valid        (tw_valid[1]),
    .tw_addr         (tw_addr[1]),
    .tw_data         (tw_data[1])
  );

  // ---------------------------------------------------------------------------
  // Start in reset with both clocks low
  // ---------------------------------------------------------------------------

  // The holding registers and the acknowledge synchronizer have no reset, so
  // both copies start with the same values, as one register would.
  logic first;

  proof_start u_first (.first(first));

  always_comb begin
    if (first) begin
      assume (!rst_reg_n && !rst_core_request_n && !rst_core_n && !clk_reg && !clk_core);
      assume (u_original.hold_addr_q == u_mutant.hold_addr_q);
      assume (u_original.hold_data_q == u_mutant.hold_data_q);
      assume (u_original.u_ack_sync.stage1 == u_mutant.u_ack_sync.stage1);
      assume (u_original.u_ack_sync.stage2 == u_mutant.u_ack_sync.stage2);
    end
  end

  // ---------------------------------------------------------------------------
  // First clk_core edge within a core reset
  // ---------------------------------------------------------------------------

  logic past_clk_core;
  logic past_rst_core_n;
  logic reset_edge;
  logic reset_edge_q;

  proof_past u_past_clk (.d(clk_core), .q(past_clk_core));
  proof_past u_past_reset (.d(rst_core_n), .q(past_rst_core_n));
  proof_past u_past_edge (.d(reset_edge), .q(reset_edge_q));

  assign reset_edge = !rst_core_n && !first && (reset_edge_q || (clk_core && !past_clk_core && !past_rst_core_n));

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    output_request_ready:   assert (request_ready[0] == request_ready[1]);
    output_request_busy:    assert (request_busy[0] == request_busy[1]);
    output_request_done:    assert (request_done[0] == request_done[1]);
    output_request_dropped: assert (request_dropped[0] == request_dropped[1]);
    output_core_run:        assert (core_run[0] == core_run[1]);
    output_tw_addr:         assert (tw_addr[0] == tw_addr[1]);
    output_tw_data:         assert (tw_data[0] == tw_data[1]);
`ifdef PROOF_FAULT
    output_tw_valid:        assert (tw_valid[0] == tw_valid[1]);
`else
    output_tw_valid:        assert (tw_valid[0] == tw_valid[1] || (!rst_core_n && !reset_edge));
`endif
  end

  // ---------------------------------------------------------------------------
  // Induction invariants
  // ---------------------------------------------------------------------------

  always_comb begin
`include "template_bus_reset_registers.svh"
  end

endmodule
