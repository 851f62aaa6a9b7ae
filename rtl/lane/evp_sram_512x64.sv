// =============================================================================
// evp_sram_512x64.sv
// Template SRAM wrapper with BIST compare
// =============================================================================

module evp_sram_512x64 (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  output logic        bist_active,

  input  logic        mbist_enable,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic        mbist_value,
  input  logic        mbist_background,
  output logic        mbist_fail
);

  // ---------------------------------------------------------------------------
  // BIST enable and access guard
  // ---------------------------------------------------------------------------

  logic enable_delay1;
  logic bist_enable;
  logic enable_delay2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay1 <= 1'b0;
      bist_enable <= 1'b0;
      enable_delay2 <= 1'b0;
    end else begin
      enable_delay1 <= mbist_enable;
      bist_enable <= enable_delay1;
      enable_delay2 <= bist_enable;
    end
  end

  // BIST_EN changes one cycle after enable_delay1 and one cycle before
  // enable_delay2, so masking with both keeps every memory enable low in the
  // cycle before and the cycle after each change.
  assign bist_active = enable_delay1 | bist_enable | enable_delay2;

  // ---------------------------------------------------------------------------
  // BIST command beside the macro
  // ---------------------------------------------------------------------------

  logic [8:0] command_address;
  logic       command_write;
  logic       command_read;
  logic       command_value;
  logic       command_background;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      command_address <= '0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_value <= 1'b0;
      command_background <= 1'b0;
    end else begin
      command_address <= mbist_addr;
      command_write <= mbist_write;
      command_read <= mbist_read;
      command_value <= mbist_value;
      command_background <= mbist_background;
    end
  end

  // Background expansion
  logic pattern_even;
  logic pattern_odd;

  assign pattern_even = command_value ^ (command_background & command_address[0]);
  assign pattern_odd = command_value ^ (command_background & ~command_address[0]);

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic        memory_enable;
  logic        bist_memory_enable;
  logic [63:0] macro_data;

  assign memory_enable = (read | write) & ~bist_active;
  assign bist_memory_enable = (command_read | command_write) & enable_delay1 & bist_enable & enable_delay2;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk_core),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk_core),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (command_write),
    .A_BIST_REN  (command_read),
    .A_BIST_ADDR (command_address),
    .A_BIST_DIN  ({32{pattern_odd, pattern_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read capture beside the data pins
  // ---------------------------------------------------------------------------

  logic capture;
  logic compare_pending;
  logic expected_even_pending;
  logic expected_odd_pending;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      compare_pending <= 1'b0;
      expected_even_pending <= 1'b0;
      expected_odd_pending <= 1'b0;
    end else begin
      capture <= (memory_enable & read) | (bist_memory_enable & command_read);
      compare_pending <= bist_memory_enable & command_read;
      expected_even_pending <= pattern_even;
      expected_odd_pending <= pattern_odd;
    end
  end

  logic clk_capture;

  evp_clock_gate u_gate_capture (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and sticky fail
  // ---------------------------------------------------------------------------

  logic compare;
  logic expected_even;
  logic expected_odd;
  logic mismatch;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      expected_even <= 1'b0;
      expected_odd <= 1'b0;
    end else begin
      compare <= compare_pending;
      expected_even <= expected_even_pending;
      expected_odd <= expected_odd_pending;
    end
  end

  assign mismatch = read_data != {32{expected_odd, expected_even}};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (mbist_enable & ~enable_delay1) begin
      mbist_fail <= 1'b0;
    end else if (compare & mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Guard rule on the macro pins
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From power-up the core logic runs until its first reset edge, so the rule
  // holds only once the wrapper has been in reset.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property bist_enable_guard;
    @(posedge clk_core) disable iff (!rst_n || !reset_seen)
      $changed(bist_enable) |-> !memory_enable && !bist_memory_enable && $past(!memory_enable && !bist_memory_enable);
  endproperty

  assert_bist_enable_guard : assert property (bist_enable_guard);
`endif

endmodule
