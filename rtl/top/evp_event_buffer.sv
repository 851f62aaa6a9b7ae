// =============================================================================
// evp_event_buffer.sv
// Event FIFO over two 256x32 SRAMs with prefetch
// =============================================================================

module evp_event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_accept,

  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready,
  input  logic        streams_stop,

  input  logic        mbist_enable,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic        mbist_value,
  input  logic        mbist_background,
  output logic [1:0]  mbist_fail
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // The read pointer counts issued reads. An entry is read only after the edge
  // that wrote it has advanced the write pointer, so the two ports never
  // address the same word at the same edge.
  logic [8:0] write_ptr_q;
  logic [8:0] read_ptr_q;
  logic       read_pending_q;
  logic       evt_valid_q;
  logic       memory_ready;
  logic       buffer_full;
  logic       buffer_empty;
  logic       write;
  logic       read;

  assign buffer_full  = (write_ptr_q[8] != read_ptr_q[8]) & (write_ptr_q[7:0] == read_ptr_q[7:0]);
  assign buffer_empty = (write_ptr_q == read_ptr_q);
  assign write        = write_valid & ~buffer_full & memory_ready;
  assign read         = ~buffer_empty & ~read_pending_q & ~evt_valid_q & memory_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q    <= '0;
      read_ptr_q     <= '0;
      read_pending_q <= 1'b0;
    end else begin
      write_ptr_q    <= write_ptr_q + {8'd0, write};
      read_ptr_q     <= read_ptr_q + {8'd0, read};
      read_pending_q <= read;
    end
  end

  assign write_accept = write;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [63:0] read_data;
  logic [1:0]  ready;

  for (genvar h = 0; h < 2; h++) begin : g_half
    evp_sram_256x32_2p u_sram (
      .clk              (clk),
      .rst_n            (rst_n),
      .write_enable     (write),
      .write_addr       (write_ptr_q[7:0]),
      .write_data       (write_data[32*h +: 32]),
      .read_enable      (read),
      .read_addr        (read_ptr_q[7:0]),
      .read_data        (read_data[32*h +: 32]),
      .functional_ready (ready[h]),
      .mbist_enable     (mbist_enable),
      .mbist_addr       (mbist_addr),
      .mbist_write      (mbist_write),
      .mbist_read       (mbist_read),
      .mbist_value      (mbist_value),
      .mbist_background (mbist_background),
      .mbist_fail       (mbist_fail[h])
    );
  end

  assign memory_ready = &ready;

  // ---------------------------------------------------------------------------
  // Prefetch register
  // ---------------------------------------------------------------------------

  // A read is issued only into an empty prefetch register, so evt_ready never
  // reaches the memory enables
  logic        prefetch_clk;
  logic [63:0] evt_data_q;
  logic        offer_blocked;

  // After a BIST start an empty prefetch register offers nothing more, while
  // an event already offered waits to be taken
  assign offer_blocked = streams_stop & ~evt_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
    end else begin
      evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) & ~offer_blocked;
    end
  end

  evp_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .scan_en     (scan_en),
    .clk_gated   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_data_q <= '0;
    end else begin
      evt_data_q <= read_data;
    end
  end

  assign evt_valid = evt_valid_q;
  assign evt_data  = evt_data_q;

endmodule
