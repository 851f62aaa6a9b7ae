// =============================================================================
// evp_template_bus.sv
// Template write crossing from clk_reg to clk_core
// =============================================================================

// Four-phase handshake. The register side raises request_q with the address
// and data in holding registers without reset. The core side takes the
// request, applies or drops the write and answers on ack_q, bit 0 for applied
// and bit 1 for dropped, so that the verdict crosses with the acknowledge.
// The register side drops the request on the acknowledge and reports
// completion once the acknowledge is low again.
//
// clk_reg reset alone during a transfer. request_q clears at once and the
// holding registers keep the host's address and data. If the core has not yet
// taken the request, a high sample already inside its synchronizer can still
// arrive, and the core then writes the held word. That is the host's own word
// and never a cleared one, and the host's retry writes it again. If the core
// has taken the request, ack_q rises two edges after the take and stays high
// until the core sees the request low. It is low again at most five clk_core
// edges after the request falls (a take at the second, ack_q rising at the
// fourth and falling at the fifth). The acknowledge synchronizer of the
// register side has no reset and samples through the reset, which lasts at
// least eight clk_reg cycles, so after the release it reads the true
// acknowledge. A new request starts only while it reads 00, so the acknowledge
// of an old transfer is never taken for a new one.
//
// clk_core reset alone during a transfer. The core logic takes the reset at
// its reset edge, the third or fourth edge after rst_core_n falls, and the
// request synchronizer, the verdict in flight, ack_q and tw_valid clear just
// after it. ack_q rises at the edge at which the lanes write an applied word,
// so a reset edge before that edge cuts both the write and the acknowledge.
// The register side then still holds the request, and the core takes it again
// at the third edge after the reset, writes the same word (or drops it) and
// acknowledges, which completes the transfer. A reset edge at or after that
// edge but before the register side has seen the acknowledge has the word
// written twice. If the register side has seen the acknowledge, the lanes had
// written the word, its synchronizer did so within two clk_reg cycles of ack_q
// rising and request_q fell at the next edge, at most 120 ns after ack_q rose.
// The core logic stays in reset for at least fifteen clk_core cycles (128 ns)
// from the reset edge, which came at or after ack_q rose, so the core leaves
// reset seeing the request low, takes nothing and keeps the acknowledge low,
// which ends the transfer.

module evp_template_bus (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        request_start,
  input  logic [10:0] request_addr,
  input  logic [31:0] request_data,
  output logic        request_ready,
  output logic        request_busy,
  output logic        request_done,
  output logic        request_dropped,
  input  logic        run,

  input  logic        block_idle,
  input  logic        bist_quiet,
  output logic        core_run,
  output logic        tw_valid,
  output logic [10:0] tw_addr,
  output logic [31:0] tw_data
);

  logic [1:0] ack_q;

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic        dropped_q;
  logic [1:0]  ack_sync;
  logic        hold_clk;
  logic [10:0] hold_addr_q;
  logic [31:0] hold_data_q;

  // No reset, so that it reads the true acknowledge right after a reset
  evp_sync #(.WIDTH(2), .RESET(1'b0)) u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_start) begin
            state_q   <= REQUEST;
            request_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync != 2'b00) begin
            state_q   <= RELEASE;
            request_q <= 1'b0;
            dropped_q <= ack_sync[1];
          end
        end
        default: begin
          if (ack_sync == 2'b00) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign request_ready   = (state_q == IDLE) & (ack_sync == 2'b00);
  assign request_busy    = (state_q != IDLE);
  assign request_done    = (state_q == RELEASE) & (ack_sync == 2'b00);
  assign request_dropped = dropped_q;

  // Holding registers, without reset
  evp_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (request_start),
    .scan_en     (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr_q <= request_addr;
    hold_data_q <= request_data;
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic        request_sync;
  logic        run_sync;
  logic        take;
  logic        apply;
  logic [1:0]  verdict_q;
  logic [1:0]  verdict_delay_q;
  logic        tw_valid_q;
  logic        write_clk;
  logic [10:0] tw_addr_q;
  logic [31:0] tw_data_q;

  evp_sync #(.WIDTH(1), .RESET(1'b1)) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // Synchronized in the run sense, so that the reset value stops the block
  evp_sync #(.WIDTH(1), .RESET(1'b1)) u_run_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (run),
    .data_out (run_sync)
  );

  // The verdict follows the word to the lanes' write edge, the second edge
  // after the take, and only then becomes the acknowledge. An acknowledge
  // that the register side can capture therefore means the lanes have
  // written the word. No take starts while one is in flight.
  assign take  = request_sync & (ack_q == 2'b00) & (verdict_q == 2'b00) & (verdict_delay_q == 2'b00);
  assign apply = take & ~run_sync & block_idle & ~bist_quiet;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      verdict_q       <= 2'b00;
      verdict_delay_q <= 2'b00;
    end else begin
      verdict_q       <= take ? {~apply, apply} : 2'b00;
      verdict_delay_q <= verdict_q;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_q <= 2'b00;
    end else if (verdict_delay_q != 2'b00) begin
      ack_q <= verdict_delay_q;
    end else if (!request_sync) begin
      ack_q <= 2'b00;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tw_valid_q <= 1'b0;
    end else begin
      tw_valid_q <= apply;
    end
  end

  evp_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (apply),
    .scan_en     (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tw_addr_q <= '0;
      tw_data_q <= '0;
    end else begin
      tw_addr_q <= hold_addr_q;
      tw_data_q <= hold_data_q;
    end
  end

  assign core_run = run_sync;
  assign tw_valid = tw_valid_q;
  assign tw_addr  = tw_addr_q;
  assign tw_data  = tw_data_q;

endmodule
