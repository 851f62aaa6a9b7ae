// =============================================================================
// correlator_read_data.sv
// Correlator with and without read data outside its use
// =============================================================================

// The golden wrapper passes read_data only two cycles after a beat, when the
// read path proof shows both copies' data equal, and zero otherwise. The
// candidate passes it always. If both give the same outputs from reset, the
// correlator never uses read_data outside those cycles. The early wrapper
// passes it one cycle after a beat, which must not pass.

module correlator_read_data_golden (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [1:0]   beat_word,
  input  logic         beat_half,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_fine,
  input  logic [199:0] pixels,
  input  logic [15:0]  patch_sum,
  input  logic [63:0]  read_data,
  input  logic [31:0]  min_cost,
  output logic         cost_valid,
  output logic [31:0]  cost,
  output logic         cost_better,
  output logic         hold_load,
  output logic [31:0]  cost_hold
);

  logic        beat_q1;
  logic        beat_q2;
  logic [63:0] used_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_q1 <= 1'b0;
      beat_q2 <= 1'b0;
    end else begin
      beat_q1 <= beat_valid;
      beat_q2 <= beat_q1;
    end
  end

  assign used_data = beat_q2 ? read_data : 64'd0;

  evp_correlator u_correlator (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_word   (beat_word),
    .beat_half   (beat_half),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_fine   (beat_fine),
    .pixels      (pixels),
    .patch_sum   (patch_sum),
    .read_data   (used_data),
    .min_cost    (min_cost),
    .cost_valid  (cost_valid),
    .cost        (cost),
    .cost_better (cost_better),
    .hold_load   (hold_load),
    .cost_hold   (cost_hold)
  );

endmodule

module correlator_read_data_early (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [1:0]   beat_word,
  input  logic         beat_half,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_fine,
  input  logic [199:0] pixels,
  input  logic [15:0]  patch_sum,
  input  logic [63:0]  read_data,
  input  logic [31:0]  min_cost,
  output logic         cost_valid,
  output logic [31:0]  cost,
  output logic         cost_better,
  output logic         hold_load,
  output logic [31:0]  cost_hold
);

  logic        beat_q1;
  logic [63:0] used_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) beat_q1 <= 1'b0;
    else        beat_q1 <= beat_valid;
  end

  assign used_data = beat_q1 ? read_data : 64'd0;

  evp_correlator u_correlator (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_word   (beat_word),
    .beat_half   (beat_half),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_fine   (beat_fine),
    .pixels      (pixels),
    .patch_sum   (patch_sum),
    .read_data   (used_data),
    .min_cost    (min_cost),
    .cost_valid  (cost_valid),
    .cost        (cost),
    .cost_better (cost_better),
    .hold_load   (hold_load),
    .cost_hold   (cost_hold)
  );

endmodule

module correlator_read_data_candidate (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [1:0]   beat_word,
  input  logic         beat_half,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_fine,
  input  logic [199:0] pixels,
  input  logic [15:0]  patch_sum,
  input  logic [63:0]  read_data,
  input  logic [31:0]  min_cost,
  output logic         cost_valid,
  output logic [31:0]  cost,
  output logic         cost_better,
  output logic         hold_load,
  output logic [31:0]  cost_hold
);

  evp_correlator u_correlator (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_word   (beat_word),
    .beat_half   (beat_half),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_fine   (beat_fine),
    .pixels      (pixels),
    .patch_sum   (patch_sum),
    .read_data   (read_data),
    .min_cost    (min_cost),
    .cost_valid  (cost_valid),
    .cost        (cost),
    .cost_better (cost_better),
    .hold_load   (hold_load),
    .cost_hold   (cost_hold)
  );

endmodule
