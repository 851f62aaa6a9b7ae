// =============================================================================
// evp_tb_multipliers_4.sv
// Four multipliers per correlator in every lane
// =============================================================================

// A second root beside evp_tb for the simulator's runs at the smaller size.
// The top has no parameter of its own, so the lanes' value is set from here,
// and read back so that a run that missed it cannot pass for one at four.
module evp_tb_multipliers_4;

  defparam evp_tb.LANE_MULTIPLIERS = 4;
  defparam evp_tb.dut.u_lane0.MULTIPLIERS = 4;
  defparam evp_tb.dut.u_lane1.MULTIPLIERS = 4;
  defparam evp_tb.dut.u_lane2.MULTIPLIERS = 4;
  defparam evp_tb.dut.u_lane3.MULTIPLIERS = 4;

  initial begin
    $display("INFO lane MULTIPLIERS %0d %0d %0d %0d", evp_tb.dut.u_lane0.MULTIPLIERS,
             evp_tb.dut.u_lane1.MULTIPLIERS, evp_tb.dut.u_lane2.MULTIPLIERS,
             evp_tb.dut.u_lane3.MULTIPLIERS);
  end

endmodule
