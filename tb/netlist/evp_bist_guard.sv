// =============================================================================
// evp_bist_guard.sv
// BIST enable guard and operation count at SRAM pins
// =============================================================================

`timescale 1ns/1ps

// Set by the bench once both resets are released, so that the unknown start
// state of BIST_EN is not taken for a change.
package evp_bist_guard_pkg;
  bit active = 1'b0;
endpackage

// Bound to every SRAM macro. At each rising clock edge, a change of a port's
// BIST_EN since the previous edge requires both memory enables of that port
// to be low at the previous edge and at this one.
module evp_bist_guard #(
  parameter int PORTS = 1
) (
  input logic clk,
  input logic a_bist_en,
  input logic a_men,
  input logic a_bist_men,
  input logic a_bist_wen,
  input logic a_bist_ren,
  input logic b_bist_en,
  input logic b_men,
  input logic b_bist_men,
  input logic b_bist_wen,
  input logic b_bist_ren
);

  logic [1:0] bist_en;
  logic [1:0] enables;
  logic [1:0] last_bist_en;
  logic [1:0] last_enables;
  int         changes = 0;
  int         writes = 0;
  int         reads = 0;
  string      path = $sformatf("%m");

  assign bist_en = {b_bist_en, a_bist_en};
  assign enables = {b_men | b_bist_men, a_men | a_bist_men};

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (evp_bist_guard_pkg::active && bist_en[port] != last_bist_en[port]) begin
        changes++;
        if (enables[port] || last_enables[port])
          $display("GUARD ERROR %s port %s: BIST_EN %b -> %b with memory enables %b -> %b at %0.2f ns",
                   path, port ? "B" : "A", last_bist_en[port], bist_en[port], last_enables[port],
                   enables[port], $realtime);
      end
    end
    if (evp_bist_guard_pkg::active) begin
      writes += int'(a_bist_en & a_bist_men & a_bist_wen) + int'(b_bist_en & b_bist_men & b_bist_wen);
      reads += int'(a_bist_en & a_bist_men & a_bist_ren) + int'(b_bist_en & b_bist_men & b_bist_ren);
    end
    last_bist_en <= bist_en;
    last_enables <= enables;
  end

  final $display("GUARD %m ports %0d changes %0d writes %0d reads %0d", PORTS, changes, writes, reads);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist evp_bist_guard #(.PORTS(1)) u_guard (
  .clk        (A_CLK),
  .a_bist_en  (A_BIST_EN),
  .a_men      (A_MEN),
  .a_bist_men (A_BIST_MEN),
  .a_bist_wen (A_BIST_WEN),
  .a_bist_ren (A_BIST_REN),
  .b_bist_en  (1'b0),
  .b_men      (1'b0),
  .b_bist_men (1'b0),
  .b_bist_wen (1'b0),
  .b_bist_ren (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist evp_bist_guard #(.PORTS(2)) u_guard (
  .clk        (A_CLK),
  .a_bist_en  (A_BIST_EN),
  .a_men      (A_MEN),
  .a_bist_men (A_BIST_MEN),
  .a_bist_wen (A_BIST_WEN),
  .a_bist_ren (A_BIST_REN),
  .b_bist_en  (B_BIST_EN),
  .b_men      (B_MEN),
  .b_bist_men (B_BIST_MEN),
  .b_bist_wen (B_BIST_WEN),
  .b_bist_ren (B_BIST_REN)
);
