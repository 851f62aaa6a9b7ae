// =============================================================================
// evp_mbist_tb.sv
// Memory BIST run of the top with SRAM pin checks
// =============================================================================

`timescale 1ns/1ps

module evp_mbist_tb;

  localparam int CYCLE_LIMIT = 60000;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always #4.255 clk_core = ~clk_core;

  initial begin
    #13.37;
    forever #20.0 clk_reg = ~clk_reg;
  end

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic rst_core_n;
  logic rst_reg_n;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  evp_top u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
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
    .evt_ready   (1'b1),
    .evt_valid   (),
    .evt_data    (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .mbist_start (mbist_start),
    .scan_out    (),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int start_cycle;

  initial begin
    // Both resets start unknown, and so must the BIST outputs
    #0.5;
    $display("MBIST start mbist_done %b mbist_fail %b", mbist_done, mbist_fail);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_reg);
        @(negedge clk_reg) rst_reg_n = 1'b1;
      end
    join
    evp_bist_guard_pkg::active = 1'b1;
    repeat (20) @(posedge clk_core);

    // The pin is a level and stays high through the run
    @(negedge clk_core);
    mbist_start = 1'b1;
    start_cycle = cycle;
    while (mbist_done !== 1'b1 && cycle - start_cycle < CYCLE_LIMIT) @(posedge clk_core);

    if (mbist_done === 1'b1) begin
      $display("MBIST done cycles %0d fail %b", cycle - start_cycle, mbist_fail);
    end else begin
      $display("MBIST timeout after %0d cycles", CYCLE_LIMIT);
    end

    // Room for the exit guard behind mbist_done
    repeat (50) @(posedge clk_core);
    $finish;
  end

endmodule
