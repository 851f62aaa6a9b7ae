// =============================================================================
// lane_idle_stub.v
// Lane that holds no candidate, for a fixed trace
// =============================================================================

// Always free to take a candidate and never offering a result, so that a
// bounded check along a fixed trace has no free value in any step.

module evp_lane (
  input          clk_core,
  input          rst_n,
  input          cand_load,
  output         cand_free,
  input  [199:0] cand_pixels,
  input  [15:0]  cand_sum,
  input  [23:0]  cand_energy,
  input          tw_valid,
  input  [10:0]  tw_addr,
  input  [31:0]  tw_data,
  output         res_valid,
  input          res_ready,
  output [5:0]   res_x,
  output [5:0]   res_y,
  output [1:0]   res_class,
  output [9:0]   res_residual,
  input          mbist_enable,
  input  [8:0]   mbist_addr,
  input          mbist_write,
  input          mbist_read,
  input          mbist_value,
  input          mbist_background,
  output [1:0]   mbist_fail,
  input          test_mode,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  assign cand_free    = 1'b1;
  assign res_valid    = '0;
  assign res_x        = '0;
  assign res_y        = '0;
  assign res_class    = '0;
  assign res_residual = '0;
  assign mbist_fail   = '0;
  assign scan_out     = '0;

endmodule
