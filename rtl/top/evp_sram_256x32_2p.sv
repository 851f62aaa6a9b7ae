// =============================================================================
// evp_sram_256x32_2p.sv
// Two-port 256x32 SRAM wrapper with BIST compare
// =============================================================================

module evp_sram_256x32_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  output logic        functional_ready,

  input  logic        mbist_enable,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic        mbist_value,
  input  logic        mbist_background,
  output logic        mbist_fail
);

  // ---------------------------------------------------------------------------
  // BIST enable chain and access guard
  // ---------------------------------------------------------------------------

  // The macro's BIST_EN pins switch two cycles after mbist_enable. Functional
  // accesses stop as soon as mbist_enable rises and resume two cycles after
  // BIST_EN falls, BIST accesses run only while the whole chain is high, so
  // both memory enables are low from one cycle before to one cycle after
  // every BIST_EN change.
  logic [4:1] enable_chain_q;
  logic       bist_en_a_q;
  logic       bist_en_b_q;
  logic       bist_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_chain_q <= '0;
    end else begin
      enable_chain_q <= {enable_chain_q[3:1], mbist_enable};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_a_q <= 1'b0;
      bist_en_b_q <= 1'b0;
    end else begin
      bist_en_a_q <= enable_chain_q[1];
      bist_en_b_q <= enable_chain_q[1];
    end
  end

  assign functional_ready = ~mbist_enable & ~|enable_chain_q;
  assign bist_allowed     = mbist_enable & &enable_chain_q;

  // ---------------------------------------------------------------------------
  // BIST command register
  // ---------------------------------------------------------------------------

  // Operations at addresses 256 to 511 do not exist in this macro
  logic       bist_write_q;
  logic       bist_read_q;
  logic [7:0] bist_addr_q;
  logic       bist_value_q;
  logic       bist_background_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write_q      <= 1'b0;
      bist_read_q       <= 1'b0;
      bist_addr_q       <= '0;
      bist_value_q      <= 1'b0;
      bist_background_q <= 1'b0;
    end else begin
      bist_write_q      <= mbist_write & ~mbist_addr[8];
      bist_read_q       <= mbist_read & ~mbist_addr[8];
      bist_addr_q       <= mbist_addr[7:0];
      bist_value_q      <= mbist_value;
      bist_background_q <= mbist_background;
    end
  end

  // Background expansion
  logic        even_bit;
  logic        odd_bit;
  logic [31:0] bist_pattern;

  assign even_bit     = bist_value_q ^ (bist_background_q & bist_addr_q[0]);
  assign odd_bit      = bist_value_q ^ (bist_background_q & ~bist_addr_q[0]);
  assign bist_pattern = {16{odd_bit, even_bit}};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic        a_men;
  logic        a_bist_men;
  logic        b_men;
  logic        b_bist_men;
  logic [31:0] b_dout;

  assign a_men      = write_enable & functional_ready;
  assign b_men      = read_enable & functional_ready;
  assign a_bist_men = bist_write_q & bist_allowed;
  assign b_bist_men = bist_read_q & bist_allowed;

  // Port A only writes, so its read data is left open
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_a_q),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_pattern),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_b_q),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign read_data = b_dout;

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  logic compare_pending_q;
  logic expected_even_q;
  logic expected_odd_q;
  logic fail_q;
  logic compare_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending_q <= 1'b0;
      expected_even_q   <= 1'b0;
      expected_odd_q    <= 1'b0;
    end else begin
      compare_pending_q <= b_bist_men;
      expected_even_q   <= even_bit;
      expected_odd_q    <= odd_bit;
    end
  end

  assign compare_error = compare_pending_q & (b_dout != {16{expected_odd_q, expected_even_q}});

  // Sticky flag, cleared when a run starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (mbist_enable & ~enable_chain_q[1]) begin
      fail_q <= 1'b0;
    end else if (compare_error) begin
      fail_q <= 1'b1;
    end
  end

  assign mbist_fail = fail_q;

  // ---------------------------------------------------------------------------
  // Guard checks on the macro pins
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // No access in the cycle before, the cycle of and the cycle after a change
  // of BIST_EN, on either the functional or the BIST enable. A change seen at
  // one edge happened at the edge before it.
  logic a_access;
  logic b_access;

  // From power-up the core logic runs until its first reset edge, so the rule
  // holds only once the wrapper has been in reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign a_access = a_men | a_bist_men;
  assign b_access = b_men | b_bist_men;

  assert_guard_a_before : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (bist_en_a_q != $past(bist_en_a_q)) |-> !$past(a_access)
  ) else $error("port A accessed before a BIST_EN change");

  assert_guard_a_after : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      ((bist_en_a_q != $past(bist_en_a_q)) || ($past(bist_en_a_q) != $past(bist_en_a_q, 2))) |-> !a_access
  ) else $error("port A accessed after a BIST_EN change");

  assert_guard_b_before : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (bist_en_b_q != $past(bist_en_b_q)) |-> !$past(b_access)
  ) else $error("port B accessed before a BIST_EN change");

  assert_guard_b_after : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      ((bist_en_b_q != $past(bist_en_b_q)) || ($past(bist_en_b_q) != $past(bist_en_b_q, 2))) |-> !b_access
  ) else $error("port B accessed after a BIST_EN change");
`endif

endmodule
