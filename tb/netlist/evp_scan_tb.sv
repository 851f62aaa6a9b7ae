// =============================================================================
// evp_scan_tb.sv
// Scan shift bench for the lane or top netlist
// =============================================================================

`timescale 1ns/1ps

module evp_scan_tb;

`ifdef EVP_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  // Both clocks at the shift period, in phase
  logic clk = 1'b0;
  always #20.0 clk = ~clk;

  // Unknown until the first stimulus bit, the same as every flop
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Device under test, every functional input held at 0
  // ===========================================================================

`ifdef EVP_TOP
  evp_top u_dut (
    .clk_core    (clk),
    .rst_core_n  (1'b1),
    .clk_reg     (clk),
    .rst_reg_n   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'h0),
    .reg_wdata   (32'h0),
    .reg_ack     (),
    .reg_rdata   (),
    .cand_valid  (1'b0),
    .cand_last   (1'b0),
    .cand_data   (64'h0),
    .cand_ready  (),
    .evt_ready   (1'b0),
    .evt_valid   (),
    .evt_data    (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .mbist_start (1'b0),
    .scan_out    (scan_out),
    .mbist_done  (),
    .mbist_fail  ()
  );
`else
  evp_lane u_dut (
    .clk_core         (clk),
    .rst_n            (1'b1),
    .cand_load        (1'b0),
    .cand_free        (),
    .cand_pixels      (200'h0),
    .cand_sum         (16'h0),
    .cand_energy      (24'h0),
    .tw_valid         (1'b0),
    .tw_addr          (11'h0),
    .tw_data          (32'h0),
    .res_valid        (),
    .res_ready        (1'b0),
    .res_x            (),
    .res_y            (),
    .res_class        (),
    .res_residual     (),
    .mbist_enable     (1'b0),
    .mbist_addr       (9'h0),
    .mbist_write      (1'b0),
    .mbist_read       (1'b0),
    .mbist_value      (1'b0),
    .mbist_background (1'b0),
    .mbist_fail       (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // ===========================================================================
  // Shift
  // ===========================================================================

  // A random stream enters every chain at once. Each chain's output must
  // repeat its stream after a fixed delay, the chain length, found below.
  int max_length;
  int cycles;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    cycles = max_length + 256;
    stimulus = new[cycles];
    response = new[cycles];
    foreach (stimulus[t]) begin
      for (int c = 0; c < CHAINS; c++) stimulus[t][c] = 1'($urandom);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      response[t] = scan_out;
      scan_in = stimulus[t];
    end

    for (int c = 0; c < CHAINS; c++) report_chain(c);
    $display("SCAN done %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

  // ===========================================================================
  // Delay search
  // ===========================================================================

  function automatic bit stream_matches(int c, int delay, bit invert);
    for (int t = delay; t < cycles; t++) begin
      if (response[t][c] !== (stimulus[t - delay][c] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Output cycles before the first known bit
  function automatic int leading_unknown(int c);
    for (int t = 0; t < cycles; t++) begin
      if (!$isunknown(response[t][c])) return t;
    end
    return cycles;
  endfunction

  task automatic report_chain(int c);
    for (int delay = 0; delay <= max_length; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (stream_matches(c, delay, 1'(invert))) begin
          $display("SCAN chain %0d delay %0d inverted %0d unknown %0d", c, delay, invert,
                   leading_unknown(c));
          return;
        end
      end
    end
    $display("SCAN chain %0d broken unknown %0d", c, leading_unknown(c));
  endtask

endmodule
