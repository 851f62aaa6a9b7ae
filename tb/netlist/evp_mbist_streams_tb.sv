// =============================================================================
// evp_mbist_streams_tb.sv
// BIST run across held candidate and event streams
// =============================================================================

`timescale 1ns/1ps

module evp_mbist_streams_tb;

  localparam int          RUN_EDGES    = 10267;
  localparam int          CYCLE_LIMIT  = 60000;
  localparam int          CANDIDATES   = 8;
  localparam int          PIN_LOW_EDGE = 200;
  localparam int          READY_EDGE   = 500;
  localparam int          LOCK_EDGE    = 1000;
  localparam logic [15:0] CONTROL      = 16'h8000;
  localparam logic [15:0] STATUS       = 16'h8001;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always #4.255 clk_core = ~clk_core;

  initial begin
    #13.37;
    forever #20.0 clk_reg = ~clk_reg;
  end

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_core_n;
  logic        rst_reg_n;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [15:0] reg_addr    = 16'h0;
  logic [31:0] reg_wdata   = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cand_valid  = 1'b0;
  logic        cand_last   = 1'b0;
  logic [63:0] cand_data   = 64'h0;
  logic        cand_ready;
  logic        evt_ready   = 1'b0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  evp_top u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cand_valid  (cand_valid),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .evt_ready   (evt_ready),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .mbist_start (mbist_start),
    .scan_out    (),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  int errors = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) $display("STREAMS ERROR %s", text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("STREAMS PASS");
    end else begin
      $display("STREAMS FAIL %0d errors", errors);
      $error("BIST stream checks failed");
    end
    $finish;
  endtask

  initial begin
    #(CYCLE_LIMIT * 8.51);
    report($sformatf("time-out after %0d clk_core cycles", CYCLE_LIMIT));
    finish_run();
  end

  // ===========================================================================
  // Port monitor
  // ===========================================================================

  // Every stimulus changes at a falling clk_core edge, so 1 ns later the
  // ports hold the values that the next rising edge takes.
  int          beats_taken   = 0;
  bit          watching      = 1'b0;
  int          pin_cycle     = 0;
  int          release_cycle = -1;
  bit          event_held    = 1'b0;
  logic [63:0] held_data;
  int          taken_edge    = -1;
  int          ready_edge    = -1;
  int          beat_edge     = -1;
  logic        last_valid;
  logic        last_ready;

  always @(negedge clk_core) begin
    int run_edge;
    int reset_edge;
    #1;
    run_edge = cycle - pin_cycle + 1;
    reset_edge = cycle - release_cycle + 1;

    if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
      beats_taken++;
      if (release_cycle >= 0 && beat_edge < 0) beat_edge = reset_edge;
    end

    if (watching && release_cycle < 0) begin
      // Beats from edge 3 up to the reset release
      if (run_edge >= 3 && cand_valid === 1'b1 && cand_ready !== 1'b0)
        report($sformatf("edge %0d: beat transferred, cand_ready %b", run_edge, cand_ready));

      // New events from edge 3
      if (run_edge - 1 >= 3 && evt_valid !== 1'b0 && !(last_valid === 1'b1 && last_ready === 1'b0))
        report($sformatf("edge %0d: new event offered, evt_valid %b, evt_data %h",
                         run_edge - 1, evt_valid, evt_data));

      // Event offered before the start
      if (event_held) begin
        if (evt_valid !== 1'b1) begin
          report($sformatf("edge %0d: event offered before the start withdrawn, evt_valid %b",
                           run_edge - 1, evt_valid));
          event_held = 1'b0;
        end else if (evt_data !== held_data) begin
          report($sformatf("edge %0d: evt_data %h, offered as %h", run_edge - 1, evt_data, held_data));
          event_held = 1'b0;
        end else if (evt_ready === 1'b1) begin
          taken_edge = run_edge;
          event_held = 1'b0;
        end
      end
    end

    // cand_ready after the reset release
    if (watching && release_cycle >= 0 && reset_edge <= 8) begin
      if (reset_edge <= 4 && cand_ready !== 1'b0)
        report($sformatf("edge %0d after rst_core_n rises: cand_ready %b", reset_edge, cand_ready));
      if (cand_ready === 1'b1 && ready_edge < 0) ready_edge = reset_edge;
      if (reset_edge == 8 && ready_edge < 0)
        report($sformatf("edge 8 after rst_core_n rises: cand_ready %b", cand_ready));
    end

    last_valid = evt_valid;
    last_ready = evt_ready;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic [63:0] beat_data(input int candidate, input int beat);
    logic [63:0] data;
    for (int b = 0; b < 8; b++) data[8*b +: 8] = 8'((candidate * 29 + (8 * beat + b) * 13 + 7) % 251);
    if (beat == 3)
      data[63:8] = {16'(16'hC000 + candidate), 12'(400 + 3 * candidate), 12'(300 + candidate), 16'h0};
    return data;
  endfunction

  task automatic send_beat(input logic [63:0] data, input logic last);
    int taken;
    @(negedge clk_core);
    cand_valid = 1'b1;
    cand_data  = data;
    cand_last  = last;
    taken = beats_taken;
    wait (beats_taken != taken);
    @(negedge clk_core);
    cand_valid = 1'b0;
  endtask

  task automatic send_candidate(input int candidate);
    for (int beat = 0; beat < 4; beat++) send_beat(beat_data(candidate, beat), beat == 3);
  endtask

  // A request is held through its reg_ack cycle and dropped after the edge
  // that ends it
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1) report($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // LOAD after a host write of 0
  task automatic load_after_clear(output logic load);
    logic [31:0] data;
    reg_write_word(CONTROL, 32'h0);
    reg_read(CONTROL, data);
    load = data[0];
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // The pin rises at a falling edge, so run edge k is the k-th rising edge
  // after it
  task automatic wait_done(input string name, output int done_edge);
    while (mbist_done !== 1'b1 && cycle - pin_cycle < CYCLE_LIMIT / 2) @(negedge clk_core);
    done_edge = cycle - pin_cycle;
    $display("STREAMS %s: mbist_done %b at edge %0d, mbist_fail %b", name, mbist_done, done_edge,
             mbist_fail);
    if (mbist_done !== 1'b1)
      report($sformatf("%s: mbist_done %b after %0d edges", name, mbist_done, done_edge));
    else if (done_edge != RUN_EDGES && done_edge != RUN_EDGES + 1)
      report($sformatf("%s: mbist_done at edge %0d, expected %0d", name, done_edge, RUN_EDGES));
    if (mbist_fail !== 1'b0) report($sformatf("%s: mbist_fail %b", name, mbist_fail));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int          done_edge;
  int          offered_cycle;
  logic        load;
  logic [31:0] status;

  initial begin
    // Start from X
    #0.5;
    $display("STREAMS start mbist_done %b mbist_fail %b", mbist_done, mbist_fail);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_reg);
        @(negedge clk_reg) rst_reg_n = 1'b1;
      end
    join
    evp_bist_guard_pkg::active = 1'b1;
    repeat (20) @(posedge clk_core);

    // First run, for known SRAM contents
    @(negedge clk_core);
    mbist_start = 1'b1;
    pin_cycle = cycle;
    wait_done("run 1", done_edge);
    repeat (20) @(posedge clk_core);
    @(negedge clk_core) mbist_start = 1'b0;
    repeat (20) @(posedge clk_core);
    core_reset();
    repeat (100) @(posedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report($sformatf("after the reset of run 1: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    load_after_clear(load);
    if (load !== 1'b0) report($sformatf("after the reset of run 1: LOAD %b after a write of 0", load));

    // Events buffered behind evt_ready low
    for (int c = 0; c < CANDIDATES; c++) send_candidate(c);
    while (evt_valid !== 1'b1 && cycle < CYCLE_LIMIT) @(negedge clk_core);
    offered_cycle = cycle;
    repeat (1500) @(posedge clk_core);
    reg_read(STATUS, status);
    $display("STREAMS %0d candidates sent, evt_valid %b from cycle %0d, evt_data %h, STATUS %h",
             CANDIDATES, evt_valid, offered_cycle, evt_data, status);
    if (evt_valid !== 1'b1) report("no event offered before the start");
    if ($isunknown(evt_data)) report($sformatf("evt_data %h before the start", evt_data));
    if (status[1:0] !== 2'b01) report($sformatf("STATUS %h before the start, IDLE and LOAD_ACTIVE not 1 and 0", status));

    // Second run, with the streams held
    @(negedge clk_core);
    mbist_start = 1'b1;
    pin_cycle = cycle;
    held_data = evt_data;
    event_held = 1'b1;
    watching = 1'b1;

    // Beat offered in the cycle before edge 3 and held until it is taken
    fork
      begin
        wait (cycle == pin_cycle + 2);
        send_beat(beat_data(CANDIDATES, 0), 1'b0);
      end
    join_none

    // The pin falls early, so that the quiet flag alone must hold the lock
    fork
      begin
        wait (cycle == pin_cycle + PIN_LOW_EDGE - 1);
        @(negedge clk_core) mbist_start = 1'b0;
      end
      begin
        wait (cycle == pin_cycle + READY_EDGE - 1);
        @(negedge clk_core) evt_ready = 1'b1;
      end
      begin
        wait (cycle >= pin_cycle + LOCK_EDGE);
        load_after_clear(load);
        $display("STREAMS run 2: LOAD %b after a write of 0 at edge %0d", load, cycle - pin_cycle);
        if (load !== 1'b1) report($sformatf("run 2: LOAD %b after a write of 0 during the run", load));
      end
      wait_done("run 2", done_edge);
    join

    if (taken_edge != READY_EDGE)
      report($sformatf("event offered before the start taken at edge %0d, expected %0d",
                       taken_edge, READY_EDGE));
    $display("STREAMS run 2: event %h offered before the start, taken at edge %0d", held_data, taken_edge);

    // Lock after the run
    load_after_clear(load);
    $display("STREAMS run 2: LOAD %b after a write of 0 after the run", load);
    if (load !== 1'b1) report($sformatf("run 2: LOAD %b after a write of 0 after the run", load));
    repeat (20) @(posedge clk_core);

    // Closing reset
    core_reset();
    release_cycle = cycle;
    repeat (20) @(posedge clk_core);
    $display("STREAMS reset: cand_ready 1 at edge %0d after rst_core_n rises, held beat taken at edge %0d",
             ready_edge, beat_edge);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report($sformatf("after the reset of run 2: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    if (evt_valid !== 1'b0) report($sformatf("after the reset of run 2: evt_valid %b", evt_valid));
    repeat (20) @(posedge clk_reg);
    reg_read(CONTROL, status);
    load_after_clear(load);
    $display("STREAMS reset: LOAD %b before and %b after a write of 0", status[0], load);
    if (status[0] !== 1'b1 || load !== 1'b0)
      report($sformatf("after the reset of run 2: LOAD %b before and %b after a write of 0", status[0], load));

    finish_run();
  end

endmodule
