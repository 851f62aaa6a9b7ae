// =============================================================================
// sequencer_write_reset.sv
// Sequencer miter with tw_valid differing inside a core reset
// =============================================================================

module sequencer_write_reset (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        next_full,
  input  logic        tw_valid_a,
  input  logic        tw_valid_b,
  input  logic [10:0] tw_addr,
  input  logic [31:0] tw_data,
  input  logic        decision_ready,
  input  logic [7:0]  index0,
  input  logic [7:0]  index1,
  input  logic        pick1,
  input  logic [1:0]  winner_class,
  input  logic [2:0]  winner_x,
  input  logic [2:0]  winner_y,
  input  logic        window_free,
  input  logic [1:0]  bist_active
);

  typedef struct packed {
    logic        swap;
    logic        fine_start;
    logic        sram_read;
    logic [1:0]  sram_write;
    logic [8:0]  sram_address0;
    logic [8:0]  sram_address1;
    logic [63:0] sram_data;
    logic [63:0] sram_mask;
    logic        beat_valid;
    logic [1:0]  beat_word;
    logic        beat_half;
    logic        beat_first;
    logic        beat_last;
    logic        beat_fine;
    logic        beat_pass_first;
    logic        beat_pass_last;
  } outputs_t;

  outputs_t out_a;
  outputs_t out_b;

  // ---------------------------------------------------------------------------
  // Core reset and the first clk_core edge within it
  // ---------------------------------------------------------------------------

  logic first;
  logic past_clk_core;
  logic past_rst_n;
  logic reset_edge;
  logic reset_edge_q;

  proof_start u_first (.first(first));
  proof_past u_past_clk (.d(clk_core), .q(past_clk_core));
  proof_past u_past_reset (.d(rst_n), .q(past_rst_n));
  proof_past u_past_edge (.d(reset_edge), .q(reset_edge_q));

  assign reset_edge = !rst_n && !first && (reset_edge_q || (clk_core && !past_clk_core && !past_rst_n));

  // The reset copies proof: the reset rises only at a clk_core rising edge
  // and after another one within the reset. The template crossing proof: the
  // mutant's tw_valid differs only inside a reset, up to its first edge.
  always_comb begin
    if (first) assume (!rst_n && !clk_core);
    if (!first && rst_n && !past_rst_n) assume (clk_core && !past_clk_core && reset_edge_q);
    assume (tw_valid_a == tw_valid_b || (!rst_n && !reset_edge));
  end

  // ---------------------------------------------------------------------------
  // Two sequencers on the same inputs but tw_valid
  // ---------------------------------------------------------------------------

  evp_sequencer u_original (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .next_full       (next_full),
    .swap            (out_a.swap),
    .tw_valid        (tw_valid_a),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .decision_ready  (decision_ready),
    .index0          (index0),
    .index1          (index1),
    .pick1           (pick1),
    .winner_class    (winner_class),
    .winner_x        (winner_x),
    .winner_y        (winner_y),
    .fine_start      (out_a.fine_start),
    .window_free     (window_free),
    .bist_active     (bist_active),
    .sram_read       (out_a.sram_read),
    .sram_write      (out_a.sram_write),
    .sram_address0   (out_a.sram_address0),
    .sram_address1   (out_a.sram_address1),
    .sram_data       (out_a.sram_data),
    .sram_mask       (out_a.sram_mask),
    .beat_valid      (out_a.beat_valid),
    .beat_word       (out_a.beat_word),
    .beat_half       (out_a.beat_half),
    .beat_first      (out_a.beat_first),
    .beat_last       (out_a.beat_last),
    .beat_fine       (out_a.beat_fine),
    .beat_pass_first (out_a.beat_pass_first),
    .beat_pass_last  (out_a.beat_pass_last)
  );

  evp_sequencer u_mutant (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .next_full       (next_full),
    .swap            (out_b.swap),
    .tw_valid        (tw_valid_b),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .decision_ready  (decision_ready),
    .index0          (index0),
    .index1          (index1),
    .pick1           (pick1),
    .winner_class    (winner_class),
    .winner_x        (winner_x),
    .winner_y        (winner_y),
    .fine_start      (out_b.fine_start),
    .window_free     (window_free),
    .bist_active     (bist_active),
    .sram_read       (out_b.sram_read),
    .sram_write      (out_b.sram_write),
    .sram_address0   (out_b.sram_address0),
    .sram_address1   (out_b.sram_address1),
    .sram_data       (out_b.sram_data),
    .sram_mask       (out_b.sram_mask),
    .beat_valid      (out_b.beat_valid),
    .beat_word       (out_b.beat_word),
    .beat_half       (out_b.beat_half),
    .beat_first      (out_b.beat_first),
    .beat_last       (out_b.beat_last),
    .beat_fine       (out_b.beat_fine),
    .beat_pass_first (out_b.beat_pass_first),
    .beat_pass_last  (out_b.beat_pass_last)
  );

  // ---------------------------------------------------------------------------
  // Outputs, and induction invariants
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      outputs: assert (out_a == out_b);
      write_latch: assert (u_original.u_gate_write.u_cell.enable_latched
                           == u_mutant.u_gate_write.u_cell.enable_latched || !rst_n);
`include "sequencer_write_reset_registers.svh"
    end
  end

endmodule
