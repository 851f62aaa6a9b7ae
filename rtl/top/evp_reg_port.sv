// =============================================================================
// evp_reg_port.sv
// Register port protocol and register map
// =============================================================================

module evp_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic        write_bit,
  input  logic        unmapped_bit,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        mbist_start,
  input  logic        core_quiet,
  input  logic        core_idle,
  input  logic        core_run,
  input  logic        core_mbist_done,
  input  logic        core_mbist_fail,
  input  logic [7:0]  core_framing_gray,

  output logic        run,
  output logic        tw_start,
  input  logic        tw_ready,
  input  logic        tw_busy,
  input  logic        tw_done,
  input  logic        tw_dropped
);

  localparam logic [15:0] ADDR_CONTROL = 16'h8000;
  localparam logic [15:0] ADDR_STATUS  = 16'h8001;
  localparam logic [15:0] ADDR_ERROR   = 16'h8002;
  localparam logic [15:0] ADDR_FRAMING = 16'h8003;

  // ---------------------------------------------------------------------------
  // Crossings from clk_core
  // ---------------------------------------------------------------------------

  logic [3:0] status_sync;
  logic [7:0] framing_sync;
  logic       start_sync;
  logic       start_seen_q;
  logic       start_rise;

  // No reset, so that the first read after a clk_reg reset returns current values
  evp_sync #(.WIDTH(4), .RESET(1'b0)) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({core_mbist_fail, core_mbist_done, core_run, core_idle}),
    .data_out (status_sync)
  );

  evp_sync #(.WIDTH(8), .RESET(1'b0)) u_framing_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_framing_gray),
    .data_out (framing_sync)
  );

  // Reset high, so that a start pin held high through a reset is no edge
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

  assign start_rise = start_sync & ~start_seen_q;

  // ---------------------------------------------------------------------------
  // LOAD lock
  // ---------------------------------------------------------------------------

  // The core's quiet flag holds the lock from shortly after the start until
  // the next core reset, and survives a clk_reg reset. At the core's period
  // the flag has crossed two edges after start_rise, and start_hold_q covers
  // the edge between.
  logic quiet_sync;
  logic start_hold_q;
  logic load_lock;

  evp_sync #(.WIDTH(1), .RESET(1'b0)) u_quiet_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_quiet),
    .data_out (quiet_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_hold_q <= 1'b0;
    end else begin
      start_hold_q <= start_rise;
    end
  end

  assign load_lock = start_hold_q | quiet_sync;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  // The cycle after reg_ack still shows the old request, so it is skipped
  logic ack_q;
  logic request_open;
  logic template_write;
  logic register_access;
  logic unmapped_access;

  assign request_open    = reg_req & ~ack_q & ~tw_busy;
  assign template_write  = reg_write & (reg_addr[15:11] == 5'd0);
  assign tw_start        = request_open & template_write & tw_ready;
  assign register_access = request_open & ~template_write;

  // Outside the template halves and the four registers at 0x8000 to 0x8003
  assign unmapped_access = register_access & (reg_addr[15:11] != 5'd0) & (reg_addr[15:2] != 14'h2000);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // CONTROL.LOAD is held inverted so that its reset value stops the block
  logic run_q;
  logic tw_dropped_error_q;
  logic unmapped_error_q;
  logic control_write;
  logic error_write;

  assign control_write = register_access & reg_write & (reg_addr == ADDR_CONTROL);
  assign error_write   = register_access & reg_write & (reg_addr == ADDR_ERROR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (start_rise | load_lock) begin
      run_q <= 1'b0;
    end else if (control_write) begin
      run_q <= ~write_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_dropped_error_q <= 1'b0;
    end else if (tw_done & tw_dropped) begin
      tw_dropped_error_q <= 1'b1;
    end else if (error_write & write_bit) begin
      tw_dropped_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmapped_error_q <= 1'b0;
    end else if (unmapped_access) begin
      unmapped_error_q <= 1'b1;
    end else if (error_write & unmapped_bit) begin
      unmapped_error_q <= 1'b0;
    end
  end

  assign run = run_q;

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic [7:0]  framing_binary;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  for (genvar i = 0; i < 8; i++) begin : g_gray_to_binary
    assign framing_binary[i] = ^framing_sync[7:i];
  end

  always_comb begin
    case (reg_addr)
      ADDR_CONTROL: read_value = {31'd0, ~run_q};
      ADDR_STATUS:  read_value = {28'd0, status_sync[3:2], ~status_sync[1], status_sync[0]};
      ADDR_ERROR:   read_value = {30'd0, unmapped_error_q, tw_dropped_error_q};
      ADDR_FRAMING: read_value = {24'd0, framing_binary};
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= register_access | tw_done;
      rdata_q <= (register_access & ~reg_write) ? read_value : '0;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

endmodule
