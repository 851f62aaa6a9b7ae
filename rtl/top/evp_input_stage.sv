// =============================================================================
// evp_input_stage.sv
// Candidate beat assembly, framing and cand_ready
// =============================================================================

module evp_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cand_valid,
  input  logic         cand_last,
  input  logic [63:0]  cand_data,
  output logic         cand_ready,
  input  logic         streams_stop,

  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic         beat_last,
  output logic [199:0] patch_pixels,
  output logic [11:0]  patch_x,
  output logic [11:0]  patch_y,
  output logic [15:0]  patch_tag,
  input  logic         patch_take,

  output logic [7:0]   framing_count_gray
);

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic       ready_q;
  logic       ready;
  logic [1:0] beat_count_q;
  logic       discarding_q;
  logic       full_q;

  logic accept;
  logic store;
  logic good_last;
  logic short_last;
  logic overrun;
  logic discard_end;
  logic full_next;

  // A BIST start hides the ready register from the port and from the
  // framing logic alike, so that a held beat is neither taken nor counted.
  assign ready       = ready_q & ~streams_stop;
  assign accept      = cand_valid & ready;
  assign store       = accept & ~discarding_q;
  assign good_last   = store & cand_last & (beat_count_q == 2'd3);
  assign short_last  = store & cand_last & (beat_count_q != 2'd3);
  assign overrun     = store & ~cand_last & (beat_count_q == 2'd3);
  assign discard_end = accept & discarding_q & cand_last;
  assign full_next   = good_last | (full_q & ~patch_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q <= 2'd0;
    end else if (store) begin
      if (cand_last) begin
        beat_count_q <= 2'd0;
      end else begin
        beat_count_q <= beat_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding_q <= 1'b0;
    end else if (overrun) begin
      discarding_q <= 1'b1;
    end else if (discard_end) begin
      discarding_q <= 1'b0;
    end
  end

  // cand_ready falls right after the beat that completes a candidate, so no
  // beat is ever accepted without a free slice to hold it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      full_q  <= full_next;
      ready_q <= ~full_next;
    end
  end

  assign cand_ready = ready;

  // ---------------------------------------------------------------------------
  // Assembly slices
  // ---------------------------------------------------------------------------

  // Each beat is captured straight from the pins into its own slice
  logic [3:0] slice_enable;
  logic [3:0] slice_clk;

  for (genvar i = 0; i < 4; i++) begin : g_slice_gate
    assign slice_enable[i] = store & (beat_count_q == 2'(i));

    evp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[i]),
      .scan_en     (scan_en),
      .clk_gated   (slice_clk[i])
    );
  end

  logic [191:0] pixels_low;
  logic [7:0]   pixel_last_q;
  logic [39:0]  coords_q;

  for (genvar i = 0; i < 3; i++) begin : g_slice
    logic [63:0] beat_q;

    always_ff @(posedge slice_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        beat_q <= '0;
      end else begin
        beat_q <= cand_data;
      end
    end

    assign pixels_low[64*i +: 64] = beat_q;
  end

  always_ff @(posedge slice_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      pixel_last_q <= '0;
      coords_q     <= '0;
    end else begin
      pixel_last_q <= cand_data[7:0];
      coords_q     <= cand_data[63:24];
    end
  end

  assign patch_pixels = {pixel_last_q, pixels_low};
  assign patch_x      = coords_q[11:0];
  assign patch_y      = coords_q[23:12];
  assign patch_tag    = coords_q[39:24];

  // ---------------------------------------------------------------------------
  // Beat strobe to the preprocessor
  // ---------------------------------------------------------------------------

  logic       beat_valid_q;
  logic [1:0] beat_index_q;
  logic       beat_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_index_q <= 2'd0;
      beat_last_q  <= 1'b0;
    end else begin
      beat_valid_q <= store;
      beat_index_q <= beat_count_q;
      beat_last_q  <= good_last;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_index = beat_index_q;
  assign beat_last  = beat_last_q;

  // ---------------------------------------------------------------------------
  // Framing error count
  // ---------------------------------------------------------------------------

  // Kept in Gray code because the register port samples it in clk_reg
  logic       framing_error_q;
  logic       count_clk;
  logic [7:0] count_gray_q;
  logic [7:0] count_binary;
  logic [7:0] count_binary_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error_q <= 1'b0;
    end else begin
      framing_error_q <= short_last | overrun;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_gray_to_binary
    assign count_binary[i] = ^count_gray_q[7:i];
  end

  assign count_binary_next = count_binary + 8'd1;

  evp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (framing_error_q),
    .scan_en     (scan_en),
    .clk_gated   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gray_q <= '0;
    end else begin
      count_gray_q <= count_binary_next ^ (count_binary_next >> 1);
    end
  end

  assign framing_count_gray = count_gray_q;

endmodule
