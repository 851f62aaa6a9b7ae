// =============================================================================
// proof_steps.v
// Step registers and free values for the proofs
// =============================================================================

// Read with the Verilog frontend, which has the global clock and $anyseq that
// the SystemVerilog one lacks

module proof_start (
  output reg first
);

  initial first = 1'b1;

  always @($global_clock) first <= 1'b0;

endmodule

module proof_past (
  input  wire d,
  output reg  q
);

  always @($global_clock) q <= d;

endmodule

module proof_free64 (
  output wire [63:0] value
);

  assign value = $anyseq;

endmodule
