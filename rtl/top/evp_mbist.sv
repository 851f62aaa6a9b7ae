// =============================================================================
// evp_mbist.sv
// March C- controller over all ten SRAMs
// =============================================================================

module evp_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       mbist_start,
  output logic       mbist_done,
  output logic       mbist_fail,
  output logic       bist_active,
  output logic       streams_stop,
  output logic       streams_quiet,

  output logic       mbist_enable,
  output logic [8:0] mbist_addr,
  output logic       mbist_write,
  output logic       mbist_read,
  output logic       mbist_value,
  output logic       mbist_background,
  input  logic [9:0] memory_fail
);

  // Eight cycles each for entry, exit and release. Entry covers the wrappers'
  // BIST_EN guard before the first operation, exit covers the last compare
  // and the guard before BIST_EN falls, release covers the guard before
  // functional accesses resume.
  localparam logic [2:0] DELAY_LAST = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    RUN,
    EXIT,
    RELEASE
  } state_t;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  logic start_sync;
  logic start_seen_q;
  logic start;
  logic begin_run;

  // Both reset high, so that a start pin held high through the core reset
  // that must follow a run does not start another run
  evp_sync #(.WIDTH(1), .RESET(1'b1), .RESET_VALUE(1'b1)) u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_start),
    .data_out (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b1;
    end else begin
      start_seen_q <= start_sync;
    end
  end

  assign start = start_sync & ~start_seen_q;

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  state_t     state_q;
  logic [2:0] delay_q;
  logic [2:0] element_q;
  logic       operation_q;
  logic [8:0] address_q;
  logic       background_q;

  logic       element_down;
  logic       single_operation;
  logic       last_operation;
  logic       last_address;
  logic       last_element;
  logic       delay_done;
  logic       step;
  logic [2:0] element_next;
  logic       next_down;

  assign element_down     = (element_q == 3'd3) | (element_q == 3'd4);
  assign single_operation = (element_q == 3'd0) | (element_q == 3'd5);
  assign last_operation   = single_operation | operation_q;
  assign last_address     = element_down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign last_element     = (element_q == 3'd5);
  assign delay_done       = (delay_q == DELAY_LAST);
  assign element_next     = last_element ? 3'd0 : element_q + 3'd1;
  assign next_down        = (element_next == 3'd3) | (element_next == 3'd4);
  assign step             = (state_q == RUN);
  assign begin_run        = start & (state_q == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      delay_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (begin_run) begin
            state_q <= ENTRY;
          end
        end
        ENTRY: begin
          delay_q <= delay_q + 3'd1;
          if (delay_done) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (last_operation & last_address & last_element & background_q) begin
            state_q <= EXIT;
          end
        end
        EXIT: begin
          delay_q <= delay_q + 3'd1;
          if (delay_done) begin
            state_q <= RELEASE;
          end
        end
        default: begin
          delay_q <= delay_q + 3'd1;
          if (delay_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // March position, advanced once per operation
  logic sequence_clk;

  evp_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (step | begin_run),
    .scan_en     (scan_en),
    .clk_gated   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q    <= '0;
      operation_q  <= 1'b0;
      address_q    <= '0;
      background_q <= 1'b0;
    end else if (begin_run) begin
      element_q    <= '0;
      operation_q  <= 1'b0;
      address_q    <= '0;
      background_q <= 1'b0;
    end else if (!last_operation) begin
      operation_q <= 1'b1;
    end else if (!last_address) begin
      operation_q <= 1'b0;
      address_q   <= element_down ? address_q - 9'd1 : address_q + 9'd1;
    end else begin
      operation_q  <= 1'b0;
      element_q    <= element_next;
      address_q    <= next_down ? 9'd511 : 9'd0;
      background_q <= background_q ^ last_element;
    end
  end

  // ---------------------------------------------------------------------------
  // Command bus
  // ---------------------------------------------------------------------------

  logic operation_read;
  logic operation_write;
  logic operation_value;

  assign operation_read  = (element_q != 3'd0) & ~operation_q;
  assign operation_write = (element_q == 3'd0) | operation_q;

  always_comb begin
    case (element_q)
      3'd1,
      3'd3:    operation_value = operation_q;
      3'd2,
      3'd4:    operation_value = ~operation_q;
      default: operation_value = 1'b0;
    endcase
  end

  logic       enable_q;
  logic [8:0] addr_q;
  logic       write_q;
  logic       read_q;
  logic       value_q;
  logic       bus_background_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q         <= 1'b0;
      addr_q           <= '0;
      write_q          <= 1'b0;
      read_q           <= 1'b0;
      value_q          <= 1'b0;
      bus_background_q <= 1'b0;
    end else begin
      enable_q         <= (state_q == ENTRY) | (state_q == RUN) | (state_q == EXIT);
      addr_q           <= address_q;
      write_q          <= step & operation_write;
      read_q           <= step & operation_read;
      value_q          <= operation_value;
      bus_background_q <= background_q;
    end
  end

  assign mbist_enable     = enable_q;
  assign mbist_addr       = addr_q;
  assign mbist_write      = write_q;
  assign mbist_read       = read_q;
  assign mbist_value      = value_q;
  assign mbist_background = bus_background_q;
  assign bist_active      = (state_q != IDLE);

  // ---------------------------------------------------------------------------
  // Quiet window
  // ---------------------------------------------------------------------------

  // Set by every start and cleared only by the core reset. The stop takes
  // begin_run as well, so that it already holds at the run's first edge.
  logic quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else if (begin_run) begin
      quiet_q <= 1'b1;
    end
  end

  assign streams_stop  = begin_run | quiet_q;
  assign streams_quiet = quiet_q;

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic done_q;
  logic fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (begin_run) begin
      done_q <= 1'b0;
    end else if ((state_q == RELEASE) & delay_done) begin
      done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= |memory_fail;
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;

endmodule
