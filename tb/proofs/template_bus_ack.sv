// =============================================================================
// template_bus_ack.sv
// Template acknowledge against the lane's SRAM write
// =============================================================================

module template_bus_ack (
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

  logic        tw_valid;
  logic [10:0] tw_addr;
  logic [31:0] tw_data;
  logic [1:0]  sram_write;
  logic [8:0]  sram_address0;
  logic [8:0]  sram_address1;
  logic [63:0] sram_data;
  logic [63:0] sram_mask;

  // ---------------------------------------------------------------------------
  // Core reset as the top delivers it
  // ---------------------------------------------------------------------------

  // One copy for the crossing and the lane, as the reset copies proof shows
  logic rst_core_n;

  always_ff @(posedge clk_core or negedge rst_core_request_n) begin
    if (!rst_core_request_n) rst_core_n <= 1'b0;
    else                     rst_core_n <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Crossing and one lane's write path
  // ---------------------------------------------------------------------------

  evp_template_bus u_bus (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .request_start   (request_start),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .request_ready   (),
    .request_busy    (),
    .request_done    (),
    .request_dropped (),
    .run             (run),
    .block_idle      (block_idle),
    .bist_quiet      (bist_quiet),
    .core_run        (),
    .tw_valid        (tw_valid),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data)
  );

  // An idle lane that BIST does not block, which is how the top gives it a
  // write (top lane inputs and lane write block proofs)
  evp_sequencer u_sequencer (
    .clk_core        (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (1'b0),
    .next_full       (1'b0),
    .swap            (),
    .tw_valid        (tw_valid),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .decision_ready  (1'b0),
    .index0          (8'd0),
    .index1          (8'd0),
    .pick1           (1'b0),
    .winner_class    (2'd0),
    .winner_x        (3'd0),
    .winner_y        (3'd0),
    .fine_start      (),
    .window_free     (1'b0),
    .bist_active     (2'b00),
    .sram_read       (),
    .sram_write      (sram_write),
    .sram_address0   (sram_address0),
    .sram_address1   (sram_address1),
    .sram_data       (sram_data),
    .sram_mask       (sram_mask),
    .beat_valid      (),
    .beat_word       (),
    .beat_half       (),
    .beat_first      (),
    .beat_last       (),
    .beat_fine       (),
    .beat_pass_first (),
    .beat_pass_last  ()
  );

  // ---------------------------------------------------------------------------
  // Start in reset with both clocks low
  // ---------------------------------------------------------------------------

  logic first;

  proof_start u_first (.first(first));

  always_comb begin
    if (first) assume (!rst_reg_n && !rst_core_request_n && !rst_core_n && !clk_reg && !clk_core);
  end

  // ---------------------------------------------------------------------------
  // Word taken, and whether the request was taken since it last fell
  // ---------------------------------------------------------------------------

  logic [10:0] taken_addr;
  logic [31:0] taken_data;
  logic        taken_q;

  always_ff @(posedge clk_core) begin
    if (u_bus.take) begin
      taken_addr <= u_bus.hold_addr_q;
      taken_data <= u_bus.hold_data_q;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) taken_q <= 1'b0;
    else             taken_q <= u_bus.take | (taken_q & u_bus.request_sync);
  end

  // ---------------------------------------------------------------------------
  // Values before each clk_core edge
  // ---------------------------------------------------------------------------

  // The SRAM takes a write at the edge after the cycle in which sram_write is
  // high, so the lane's write and the acknowledge are compared across an edge.
  logic [8:0]  taken_location;
  logic [1:0]  taken_sram;
  logic        lane_write;
  logic        word_match;
  logic        ack_applied;
  logic        past_clk_core;
  logic        past_lane_write;
  logic        past_word_match;
  logic        past_ack_applied;
  logic        core_edge;
  logic        write_edge;
  logic        ack_rise;

  assign taken_location = {taken_addr[10:9], taken_addr[8:6], taken_addr[5], taken_addr[3], taken_addr[2:1]};
  assign taken_sram     = (taken_addr[4] ^ taken_addr[7]) ? 2'b10 : 2'b01;
  assign lane_write     = sram_write != 2'b00;
  assign word_match     = sram_write == taken_sram
                          && (taken_sram[0] ? sram_address0 : sram_address1) == taken_location
                          && sram_data == {taken_data, taken_data}
                          && sram_mask == (taken_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});
  assign ack_applied    = u_bus.ack_q == 2'b01;

  proof_past u_past_clk (.d(clk_core), .q(past_clk_core));
  proof_past u_past_write (.d(lane_write), .q(past_lane_write));
  proof_past u_past_word (.d(word_match), .q(past_word_match));
  proof_past u_past_ack (.d(ack_applied), .q(past_ack_applied));

  assign core_edge  = clk_core && !past_clk_core;
  assign write_edge = core_edge && rst_core_n && past_lane_write;
  assign ack_rise   = core_edge && ack_applied && !past_ack_applied;

  // ---------------------------------------------------------------------------
  // Acknowledge and write
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      ack_with_write:  assert (!ack_rise || write_edge);
      write_with_ack:  assert (!write_edge || ack_rise);
      word_written:    assert (!write_edge || past_word_match);
      taken_once:      assert (!u_bus.take || !taken_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Induction invariants
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      codes_valid:     assert (u_bus.verdict_q != 2'b11 && u_bus.verdict_delay_q != 2'b11 && u_bus.ack_q != 2'b11);
      strobe_first:    assert (u_bus.tw_valid_q == (u_bus.verdict_q == 2'b01));
      pending_second:  assert (u_sequencer.write_pending == (u_bus.verdict_delay_q == 2'b01));
      lane_idle:       assert (u_sequencer.state == 2'd0);
      one_in_flight:   assert (u_bus.verdict_q == 2'b00 || (u_bus.verdict_delay_q == 2'b00 && u_bus.ack_q == 2'b00));
      delay_alone:     assert (u_bus.verdict_delay_q == 2'b00 || (u_bus.verdict_q == 2'b00 && u_bus.ack_q == 2'b00));
      taken_held:      assert (!taken_q || u_bus.verdict_q != 2'b00 || u_bus.verdict_delay_q != 2'b00 || u_bus.ack_q != 2'b00);
      word_at_strobe:  assert (u_bus.verdict_q != 2'b01 || (u_bus.tw_addr_q == taken_addr && u_bus.tw_data_q == taken_data));
      word_in_lane:    assert (u_bus.verdict_delay_q != 2'b01
                               || (u_sequencer.write_address == taken_addr && u_sequencer.write_value == taken_data));
    end
  end

endmodule
