// =============================================================================
// evp_tb.sv
// Self-checking top testbench of the event positioner
// =============================================================================

`timescale 1ns/1ps

module evp_tb;

  localparam logic [15:0] CONTROL = 16'h8000;
  localparam logic [15:0] STATUS  = 16'h8001;
  localparam logic [15:0] ERROR   = 16'h8002;
  localparam logic [15:0] FRAMING = 16'h8003;

  localparam int STATUS_IDLE        = 1;
  localparam int STATUS_LOAD_ACTIVE = 2;
  localparam int STATUS_MBIST_DONE  = 4;
  localparam int STATUS_MBIST_FAIL  = 8;

  localparam int     MAX_WORDS        = 1 + 5 * 512;
  localparam int     REG_TIMEOUT      = 2000;
  localparam longint DRAIN_TIMEOUT    = 40000;
  localparam longint MBIST_CYCLES_MIN = 10248;
  localparam longint MBIST_CYCLES_MAX = 10300;

  // candidate groups, as written by the case generator
  localparam int G_EXACT  = 0;
  localparam int G_MIXED  = 1;
  localparam int G_EDGES  = 2;
  localparam int G_RELOAD = 3;
  localparam int G_SWEEP  = 4;
  localparam int G_DIVIDE = 5;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns = 8.51;
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts at an odd phase to clk_core
  initial begin
    #13.37;
    forever #20.0 clk_reg = ~clk_reg;
  end

  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cand_valid = 1'b0;
  logic        cand_last  = 1'b0;
  logic [63:0] cand_data  = '0;
  logic        cand_ready;
  logic        evt_ready  = 1'b0;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [19:0] scan_in    = '0;
  logic        mbist_start = 1'b0;
  logic [19:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  evp_top dut (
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .mbist_start (mbist_start),
    .scan_out    (scan_out),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ===========================================================================
  // Result reporting
  // ===========================================================================

  string test_name = "workload";

  function automatic void fail(input string reason);
    $display("BENCH FAIL: test=%s at cycle %0d: %s", test_name, cycle, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // ===========================================================================
  // Test data
  // ===========================================================================

  logic [31:0] templates_a [0:2047];
  logic [31:0] templates_b [0:2047];
  logic [15:0] sweep_list  [0:511];
  logic [63:0] exact_mem   [0:MAX_WORDS-1];
  logic [63:0] mixed_mem   [0:MAX_WORDS-1];
  logic [63:0] edges_mem   [0:MAX_WORDS-1];
  logic [63:0] reload_mem  [0:MAX_WORDS-1];
  logic [63:0] sweep_mem   [0:MAX_WORDS-1];
  logic [63:0] divide_mem  [0:MAX_WORDS-1];

  initial begin
    $readmemh("tests/cases/templates_a.hex", templates_a);
    $readmemh("tests/cases/templates_b.hex", templates_b);
    $readmemh("tests/cases/sweep_addresses.hex", sweep_list);
    $readmemh("tests/cases/exact.hex", exact_mem);
    $readmemh("tests/cases/mixed.hex", mixed_mem);
    $readmemh("tests/cases/edges.hex", edges_mem);
    $readmemh("tests/cases/reload.hex", reload_mem);
    $readmemh("tests/cases/sweep.hex", sweep_mem);
    $readmemh("tests/cases/divide.hex", divide_mem);
  end

  function automatic logic [63:0] case_word(input int group, input int position);
    case (group)
      G_EXACT:  return exact_mem[position];
      G_MIXED:  return mixed_mem[position];
      G_EDGES:  return edges_mem[position];
      G_RELOAD: return reload_mem[position];
      G_SWEEP:  return sweep_mem[position];
      default:  return divide_mem[position];
    endcase
  endfunction

  function automatic int case_count(input int group);
    return int'(case_word(group, 0));
  endfunction

  function automatic logic [63:0] case_beat(input int group, input int index, input int beat);
    return case_word(group, 1 + 5 * index + beat);
  endfunction

  function automatic logic [63:0] case_event(input int group, input int index);
    return case_word(group, 1 + 5 * index + 4);
  endfunction

  // ===========================================================================
  // Sampling
  // ===========================================================================

  // Outputs change only after rising edges, so the values seen at the falling
  // edge are the ones that the next rising edge takes.
  logic        s_cand_take = 1'b0;
  logic        s_evt_take  = 1'b0;
  logic [63:0] s_evt_data  = '0;
  logic        s_reg_ack   = 1'b0;
  logic [31:0] s_reg_rdata = '0;

  always @(negedge clk_core) begin
    s_cand_take = cand_valid && cand_ready;
    s_evt_take  = evt_valid && evt_ready;
    s_evt_data  = evt_data;
  end

  always @(negedge clk_reg) begin
    s_reg_ack   = reg_ack;
    s_reg_rdata = reg_rdata;
  end

  // ===========================================================================
  // Port checks
  // ===========================================================================

  bit          checks_on        = 1'b0;
  bit          evt_ignore       = 1'b0;
  bit          evt_pending      = 1'b0;
  logic [63:0] evt_pending_data = '0;
  bit          core_reset_seen  = 1'b0;
  bit          reg_ack_last     = 1'b0;

  // A reset that falls at the same instant as clk_core is judged once the
  // asynchronous reset has spread, a moment later
  always @(negedge clk_core) begin
    bit in_reset;
    in_reset = !rst_core_n && !test_mode;
    #0.1;
    if (checks_on && in_reset && !rst_core_n && !test_mode) begin
      if (cand_ready) fail("cand_ready high during core reset");
      if (evt_valid) fail("evt_valid high during core reset");
    end
  end

  always @(negedge clk_core) begin
    if (checks_on) begin
      if (evt_pending && !core_reset_seen && !evt_ignore) begin
        if (!evt_valid) fail("evt_valid fell before evt_ready took the event");
        else if (evt_data !== evt_pending_data)
          fail($sformatf("evt_data changed from %h to %h while waiting for evt_ready",
                         evt_pending_data, evt_data));
      end
    end
    evt_pending      = evt_valid && !evt_ready && (rst_core_n || test_mode);
    evt_pending_data = evt_data;
    core_reset_seen  = 1'b0;
  end

  always @(negedge rst_core_n) if (!test_mode) core_reset_seen = 1'b1;

  always @(negedge clk_reg) begin
    if (checks_on) begin
      if (!rst_reg_n && !test_mode && reg_ack) fail("reg_ack high during clk_reg reset");
      if (reg_ack && !reg_req) fail("reg_ack without an open request");
      if (reg_ack && reg_ack_last) fail("reg_ack high for two cycles");
      if (!reg_ack && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
    end
    reg_ack_last = reg_ack;
  end

  // ===========================================================================
  // Candidate driver and framing model
  // ===========================================================================

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          group;
    int          index;
    int          beat;
  } beat_t;

  typedef struct {
    logic [63:0] word;
    int          group;
    int          index;
  } expect_t;

  beat_t   drive_queue[$];
  beat_t   current;
  bit      current_valid    = 1'b0;
  bit      drive_abort      = 1'b0;
  longint  beats_taken      = 0;
  longint  candidates_taken = 0;

  beat_t   frame[$];
  bit      frame_discard    = 1'b0;
  int      framing_errors   = 0;
  expect_t expected[$];
  int      lost_events      = 0;

  function automatic void frame_accept(input beat_t b);
    beat_t first;
    if (frame_discard) begin
      if (b.last) frame_discard = 1'b0;
      return;
    end
    frame.push_back(b);
    if (b.last) begin
      if (frame.size() == 4) begin
        first = frame[0];
        for (int i = 0; i < 4; i++)
          if (frame[i].group != first.group || frame[i].index != first.index || frame[i].beat != i)
            fail("bench: a good frame mixes the beats of several candidates");
        expected.push_back('{case_event(first.group, first.index), first.group, first.index});
        candidates_taken++;
      end else begin
        framing_errors++;
      end
      frame.delete();
    end else if (frame.size() == 4) begin
      framing_errors++;
      frame_discard = 1'b1;
      frame.delete();
    end
  endfunction

  // test_mode holds both reset synchronizers inactive
  always @(negedge rst_core_n) if (!test_mode) begin
    lost_events += expected.size();
    expected.delete();
    frame.delete();
    frame_discard  = 1'b0;
    framing_errors = 0;
  end

  always @(posedge clk_core) begin
    if (current_valid && s_cand_take) begin
      frame_accept(current);
      beats_taken++;
      current_valid = 1'b0;
    end
    if (drive_abort) begin
      drive_queue.delete();
      current_valid = 1'b0;
      drive_abort   = 1'b0;
    end
    if (!current_valid && drive_queue.size() > 0) begin
      current = drive_queue.pop_front();
      current_valid = 1'b1;
    end
    cand_valid <= current_valid;
    // idle beats carry noise, which the block must ignore
    cand_data  <= current_valid ? current.data : {$urandom, $urandom};
    cand_last  <= current_valid ? current.last : 1'($urandom);
  end

  function automatic void push_beat(input int group, input int index, input int beat, input bit last);
    drive_queue.push_back('{case_beat(group, index, beat > 3 ? 3 : beat), last, group, index, beat});
  endfunction

  function automatic void push_candidate(input int group, input int index);
    for (int b = 0; b < 4; b++) push_beat(group, index, b, b == 3);
  endfunction

  function automatic void push_group(input int group, input int first, input int count);
    for (int i = first; i < first + count; i++) push_candidate(group, i % case_count(group));
  endfunction

  // ===========================================================================
  // Event monitor
  // ===========================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode     = READY_HIGH;
  bit          evt_forbidden  = 1'b0;
  longint      events_checked = 0;
  longint      events_ignored = 0;
  longint      event_cycles[$];
  bit          code_x_seen[64];
  bit          code_y_seen[64];

  always @(posedge clk_core) begin
    expect_t e;
    if (s_evt_take && checks_on) begin
      if (evt_ignore) begin
        events_ignored++;
      end else begin
        if (evt_forbidden) fail($sformatf("event %h while no candidate may be scored", s_evt_data));
        if (expected.size() == 0) fail($sformatf("unexpected event %h", s_evt_data));
        e = expected.pop_front();
        if (s_evt_data !== e.word)
          fail($sformatf("event of case %0d.%0d: expected %h, seen %h (x %0d+%0d/64 y %0d+%0d/64 class %0d residual %0d expected, x %0d+%0d/64 y %0d+%0d/64 class %0d residual %0d seen)",
                         e.group, e.index, e.word, s_evt_data,
                         e.word[17:6], e.word[5:0], e.word[35:24], e.word[23:18], e.word[37:36], e.word[47:38],
                         s_evt_data[17:6], s_evt_data[5:0], s_evt_data[35:24], s_evt_data[23:18],
                         s_evt_data[37:36], s_evt_data[47:38]));
        events_checked++;
        event_cycles.push_back(cycle);
        code_x_seen[s_evt_data[5:0]]   = 1'b1;
        code_y_seen[s_evt_data[23:18]] = 1'b1;
      end
    end
    case (ready_mode)
      READY_HIGH: evt_ready <= 1'b1;
      READY_LOW:  evt_ready <= 1'b0;
      default:    evt_ready <= 1'($urandom);
    endcase
  end

  // Waits until every expected event has been seen
  task automatic drain(input string what);
    longint start = cycle;
    longint last_count = events_checked;
    while (expected.size() > 0 || drive_queue.size() > 0 || current_valid || frame.size() > 0) begin
      @(posedge clk_core);
      if (events_checked != last_count) begin
        last_count = events_checked;
        start = cycle;
      end
      if (cycle - start > DRAIN_TIMEOUT)
        fail($sformatf("%s: no progress for %0d cycles, %0d events outstanding, %0d beats unsent",
                       what, DRAIN_TIMEOUT, expected.size(), drive_queue.size() + int'(current_valid)));
    end
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets change just after an edge of their own clock
  task automatic core_reset_now(input int length);
    #1 rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
  endtask

  task automatic core_reset(input int length);
    @(posedge clk_core);
    core_reset_now(length);
  endtask

  task automatic reg_reset(input int length);
    @(posedge clk_reg);
    #3 rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #3 rst_reg_n = 1'b1;
  endtask

  // ===========================================================================
  // Register host
  // ===========================================================================

  realtime reg_edge_time      = -1.0;
  bit      reg_reset_seen     = 1'b0;
  longint  reg_requests       = 0;
  longint  reg_retries        = 0;
  int      last_access_cycles = 0;

  always @(negedge rst_reg_n) if (!test_mode) reg_reset_seen = 1'b1;

  task automatic reg_edge();
    @(posedge clk_reg);
    reg_edge_time = $realtime;
  endtask

  // One access; a clk_reg reset drops the request, which is presented again in
  // the first cycle after the reset ends
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit done = 1'b0;
    int waited;
    while (!done) begin
      if (!rst_reg_n) begin
        @(posedge rst_reg_n);
        reg_edge();
      end else if (reg_edge_time != $realtime) begin
        reg_edge();
      end
      reg_reset_seen = 1'b0;
      reg_req   <= 1'b1;
      reg_write <= write;
      reg_addr  <= addr;
      reg_wdata <= write ? wdata : 32'($urandom);
      reg_requests++;
      waited = 0;
      forever begin
        reg_edge();
        waited++;
        if (reg_reset_seen) begin
          reg_retries++;
          break;
        end
        if (s_reg_ack) begin
          rdata = s_reg_rdata;
          done  = 1'b1;
          break;
        end
        if (waited > REG_TIMEOUT)
          fail($sformatf("no reg_ack for address %h within %0d cycles", addr, REG_TIMEOUT));
      end
      last_access_cycles = waited;
      reg_req   <= 1'b0;
      reg_write <= 1'($urandom);
      reg_addr  <= 16'($urandom);
    end
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_rd(STATUS, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("%s: STATUS stays %h, waiting for %h under mask %h", what, data, value, mask));
  endtask

  task automatic reg_idle(input int n);
    repeat (n) reg_edge();
  endtask

  // ===========================================================================
  // Template loading
  // ===========================================================================

  task automatic write_template_word(input bit set_b, input int addr);
    reg_wr(16'(addr), set_b ? templates_b[addr] : templates_a[addr]);
  endtask

  task automatic load_templates(input bit set_b, input bit clear_load);
    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "load state");
    for (int a = 0; a < 2048; a++) write_template_word(set_b, a);
    if (clear_load) begin
      reg_wr(CONTROL, 32'h0);
      poll_status(STATUS_LOAD_ACTIVE, 0, "LOAD cleared");
    end
  endtask

  // Register state after both resets
  task automatic check_reset_registers();
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after reset");
    poll_status(32'hF, STATUS_IDLE | STATUS_LOAD_ACTIVE, "STATUS after reset");
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after reset");
    reg_expect(FRAMING, 32'hFF, 32'h0, "FRAMING after reset");
    reg_expect(16'h0005, 32'hFFFF_FFFF, 32'h0, "template half-word read");
    reg_expect(16'h8004, 32'hFFFF_FFFF, 32'h0, "unmapped address read");
    reg_wr(16'h9000, 32'hFFFF_FFFF);
    reg_expect(16'h9000, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
    reg_wr(FRAMING, 32'hFFFF_FFFF);
    reg_expect(FRAMING, 32'hFF, 32'h0, "FRAMING after a write");
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the writes");
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after the writes");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Back-to-back candidates with evt_ready high, and the throughput figures
  task automatic run_workload();
    int count = case_count(G_MIXED);
    int first, last;
    real per_candidate, lane_cycles, turnaround;
    longint start_ns;
    load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;
    event_cycles.delete();
    start_ns = longint'($realtime);
    push_group(G_MIXED, 0, count);
    drain("workload");
    $display("FIGURE traffic_start_ns %0d", start_ns);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    // Steady state leaves out the pipeline's fill and empty. Events come in
    // rounds of four, one per lane, so the window spans whole rounds.
    first = 16;
    last  = first + 4 * ((event_cycles.size() - 5 - first) / 4);
    per_candidate = real'(event_cycles[last] - event_cycles[first]) / real'(last - first);
    lane_cycles   = 4.0 * per_candidate;
    turnaround    = lane_cycles - 143.0;
    $display("FIGURE cycles_per_candidate %0.2f", per_candidate);
    $display("FIGURE lane_cycles_per_candidate %0.2f", lane_cycles);
    $display("FIGURE turnaround_cycles %0.2f", turnaround);
    if (per_candidate > 40.0) fail($sformatf("cycles_per_candidate %0.2f over 40", per_candidate));
    if (lane_cycles > 160.0) fail($sformatf("lane_cycles_per_candidate %0.2f over 160", lane_cycles));
    if (turnaround > 7.0) fail($sformatf("turnaround_cycles %0.2f over 7", turnaround));
  endtask

  // Exact-match patches of all 256 templates and patches between offsets
  task automatic run_exact_sweep();
    load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;
    push_group(G_EXACT, 0, case_count(G_EXACT));
    drain("exact sweep");
    for (int c = 57; c < 64; c++)
      if (!code_x_seen[c] || !code_y_seen[c]) fail($sformatf("offset code %0d not reported on both axes", c));
  endtask

  // Grid edges, all-zero and saturated patches, bytes of 128 and more, and
  // coordinates 0 and 4095, with evt_ready toggling; then the divider's
  // last quotient bit with odd denominators
  task automatic run_edges();
    load_templates(1'b0, 1'b1);
    ready_mode = READY_RANDOM;
    push_group(G_EDGES, 0, case_count(G_EDGES));
    push_group(G_DIVIDE, 0, case_count(G_DIVIDE));
    drain("edges");
  endtask

  // Core reset after each beat count of a candidate, misplaced cand_last and
  // the framing counter
  task automatic run_framing();
    longint base;
    int index = 0;
    load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;

    // reset with k beats of the third candidate taken; the beat after them is
    // offered through the reset and taken in the first cycle cand_ready rises
    for (int k = 0; k <= 4; k++) begin
      base = beats_taken;
      push_group(G_MIXED, index, 8);
      index += 8;
      wait (beats_taken == base + 8 + longint'(k));
      core_reset_now(16);
      drain($sformatf("core reset after %0d beats", k));
      reg_idle(4);
      reg_expect(FRAMING, 32'hFF, 32'(framing_errors),
                 $sformatf("framing count after a reset at beat %0d", k));
      reg_expect(CONTROL, 32'h1, 32'h0, "CONTROL after a core reset");
    end

    // cand_last on beats 0, 1 and 2, a fifth beat, a missing cand_last
    // that swallows the next candidate, then a good candidate
    push_beat(G_MIXED, index, 0, 1'b1);
    push_beat(G_MIXED, index + 1, 0, 1'b0);
    push_beat(G_MIXED, index + 1, 1, 1'b1);
    for (int b = 0; b < 3; b++) push_beat(G_MIXED, index + 2, b, b == 2);
    for (int b = 0; b < 5; b++) push_beat(G_MIXED, index + 3, b, b == 4);
    for (int b = 0; b < 4; b++) push_beat(G_MIXED, index + 4, b, 1'b0);
    push_candidate(G_MIXED, index + 5);
    push_group(G_MIXED, index + 6, 4);
    index += 10;
    drain("misplaced cand_last");
    if (framing_errors != 5) fail($sformatf("bench: framing model counts %0d errors", framing_errors));
    reg_idle(4);
    reg_expect(FRAMING, 32'hFF, 32'd5, "framing count after misplaced cand_last");

    // the count wraps at 256
    for (int i = 0; i < 260; i++) push_beat(G_EDGES, i % 8, 0, 1'b1);
    push_group(G_EDGES, 8, 4);
    drain("framing count wrap");
    reg_idle(4);
    reg_expect(FRAMING, 32'hFF, 32'((5 + 260) % 256), "framing count after 265 errors");

    // with test_mode set, neither reset reaches the logic
    base = events_checked;
    push_group(G_MIXED, index, 12);
    wait (events_checked >= base + 6);
    test_mode = 1'b1;
    fork
      core_reset(16);
      reg_reset(8);
    join
    reg_idle(3);
    test_mode = 1'b0;
    drain("resets under test_mode");
    reg_expect(FRAMING, 32'hFF, 32'((5 + 260) % 256), "framing count after resets under test_mode");
    reg_expect(CONTROL, 32'h1, 32'h0, "CONTROL after resets under test_mode");
  endtask

  // Template writes outside load state and while busy are dropped and
  // flagged; a reload of set B in load state takes effect
  task automatic run_template_writes();
    int targets[8] = '{0, 37, 74, 111, 148, 185, 222, 255};
    longint base;
    longint written;
    load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;

    // writes of set B during traffic leave set A in place; the case generator
    // checks that each of these templates would change its exact-match event
    push_group(G_MIXED, 0, 60);
    wait (events_checked >= 4);
    foreach (targets[i])
      for (int a = 8 * targets[i]; a < 8 * targets[i] + 7; a++) write_template_word(1'b1, a);
    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after writes in traffic");
    foreach (targets[i]) push_candidate(G_EXACT, targets[i]);
    drain("writes in traffic");
    reg_wr(ERROR, 32'h0);
    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after writing 0");
    reg_wr(ERROR, 32'h1);
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after clearing");

    // load state while the lanes still work: the write is dropped
    base = events_checked;
    push_group(G_EXACT, 0, 8);
    wait (events_checked >= base + 1);
    reg_wr(CONTROL, 32'h1);
    write_template_word(1'b1, 8 * 3);
    written = cycle;
    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after a write in load state while busy");
    drain("write while busy");
    $display("INFO last busy event %0d cycles after the dropped write", event_cycles[$] - written);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "idle in load state");
    reg_wr(ERROR, 32'h1);

    // full reload of set B
    load_templates(1'b1, 1'b1);
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after a reload");
    push_group(G_RELOAD, 0, case_count(G_RELOAD));
    drain("set B");
  endtask

  // Resets of either or both domains swept over the cycles of template
  // transfers; the swept half-words are checked through the events
  typedef enum int {SWEEP_REG, SWEEP_CORE, SWEEP_BOTH} sweep_kind_t;

  task automatic sweep_step(input sweep_kind_t kind, input int offset, input int first);
    longint base = reg_requests;
    fork
      begin
        wait (reg_requests > base);
        if (kind == SWEEP_CORE) begin
          repeat (offset) @(posedge clk_core);
          #1 rst_core_n = 1'b0;
          repeat (16) @(posedge clk_core);
          #1 rst_core_n = 1'b1;
        end else begin
          repeat (offset) @(posedge clk_reg);
          #3;
          rst_reg_n = 1'b0;
          if (kind == SWEEP_BOTH) rst_core_n = 1'b0;
          fork
            begin
              repeat (8) @(posedge clk_reg);
              #3 rst_reg_n = 1'b1;
            end
            if (kind == SWEEP_BOTH) begin
              repeat (16) @(posedge clk_core);
              #1 rst_core_n = 1'b1;
            end
          join
        end
      end
      begin
        write_template_word(1'b1, int'(sweep_list[1 + first]));
        write_template_word(1'b1, int'(sweep_list[2 + first]));
      end
    join
    reg_idle(3);
  endtask

  task automatic run_reset_transfer();
    int total = int'(sweep_list[0]);
    int step = 0;
    load_templates(1'b0, 1'b0);
    write_template_word(1'b0, 0);
    $display("INFO template write takes %0d clk_reg cycles from request to reg_ack", last_access_cycles);
    for (int k = 0; k < 14; k++) begin
      sweep_step(SWEEP_REG, k, 2 * step);
      step++;
    end
    for (int k = 0; k < 64; k++) begin
      sweep_step(SWEEP_CORE, k, 2 * step);
      step++;
    end
    for (int k = 0; k < 14; k++) begin
      sweep_step(SWEEP_BOTH, k, 2 * step);
      step++;
    end
    for (int i = 2 * step; i < total; i++) write_template_word(1'b1, int'(sweep_list[1 + i]));
    $display("INFO %0d reset sweep steps, %0d requests retried", step, reg_retries);
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the reset sweeps");
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after the reset sweeps");
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "after the sweeps");
    reg_wr(CONTROL, 32'h0);
    ready_mode = READY_HIGH;

    // Four rounds of an odd count, so that with round-robin dispatch every
    // swept half-word is scored in each of the four lanes
    push_group(G_SWEEP, 0, 4 * case_count(G_SWEEP));
    drain("swept templates");
  endtask

  // Each reset alone in traffic and during loading, with an access in the
  // first cycle after each reset
  task automatic run_reset_traffic();
    longint base;
    logic [31:0] data;

    // candidates wait at the input while loading; a clk_reg reset in the
    // middle keeps LOAD set, so nothing is scored before LOAD is cleared
    evt_forbidden = 1'b1;
    ready_mode = READY_HIGH;
    push_group(G_MIXED, 0, 24);
    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "load state");
    for (int a = 0; a < 2048; a++) begin
      if (a == 700 || a == 1500) begin
        base = reg_requests;
        fork
          begin
            wait (reg_requests > base);
            repeat (a == 700 ? 2 : 4) @(posedge clk_reg);
            #3 rst_reg_n = 1'b0;
            repeat (8) @(posedge clk_reg);
            #3 rst_reg_n = 1'b1;
          end
          write_template_word(1'b0, a);
        join
      end else begin
        write_template_word(1'b0, a);
      end
    end
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after a clk_reg reset in loading");
    core_cycles(2000);
    if (events_checked != 0) fail("events before LOAD was cleared");
    evt_forbidden = 1'b0;
    reg_wr(CONTROL, 32'h0);
    drain("candidates held during loading");

    // core reset in traffic with events in the buffer and a beat offered
    // through the reset
    ready_mode = READY_RANDOM;
    base = beats_taken;
    push_group(G_MIXED, 24, 60);
    wait (beats_taken == base + 4 * 30 + 2);
    core_reset_now(16);
    drain("core reset in traffic");
    if (lost_events == 0) fail("bench: the core reset in traffic met no event in flight");
    reg_expect(CONTROL, 32'h1, 32'h0, "CONTROL after a core reset");

    // clk_reg reset in traffic: LOAD returns to 1 and the dispatcher stops
    ready_mode = READY_HIGH;
    base = events_checked;
    push_group(G_MIXED, 84, 60);
    wait (events_checked >= base + 20);
    reg_reset(8);
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after a clk_reg reset in traffic");
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after a clk_reg reset in traffic");
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "stopped by LOAD");
    evt_forbidden = 1'b1;
    core_cycles(1000);
    if (drive_queue.size() == 0) fail("bench: no candidate waits while LOAD is set");
    evt_forbidden = 1'b0;
    reg_wr(CONTROL, 32'h0);
    drain("after LOAD cleared again");
  endtask

  // evt_ready low until cand_ready falls, then a drain with gaps
  task automatic run_backpressure();
    longint low_cycles = 0;
    longint taken;
    load_templates(1'b0, 1'b1);
    ready_mode = READY_LOW;

    // events waiting in the buffer leave the block idle
    push_group(G_MIXED, 0, 12);
    while (drive_queue.size() > 0 || current_valid) @(posedge clk_core);
    poll_status(STATUS_IDLE, STATUS_IDLE, "idle with events in the buffer");
    if (!evt_valid) fail("evt_valid low with events in the buffer");

    push_group(G_MIXED, 12, case_count(G_MIXED) - 12);
    while (low_cycles < 3000) begin
      @(posedge clk_core);
      low_cycles = s_cand_take ? 0 : low_cycles + 1;
      if (cycle > 200000) fail("cand_ready never stayed low with evt_ready low");
    end
    taken = candidates_taken;
    $display("INFO %0d candidates taken with evt_ready low", taken);
    // the event buffer and its prefetch, and 16 candidates in the lanes
    if (taken < 257 + 16) fail($sformatf("only %0d candidates taken before cand_ready fell", taken));
    if (!evt_valid) fail("evt_valid low with a full event buffer");
    reg_expect(STATUS, STATUS_IDLE, 0, "STATUS with a full event buffer");
    ready_mode = READY_RANDOM;
    push_group(G_EDGES, 0, case_count(G_EDGES));
    drain("back-pressure");
  endtask

  // BIST result at the pins. The cycles count from the pin's rising edge.
  longint mbist_rise_cycle = 0;
  longint mbist_offsets[$];

  task automatic mbist_raise();
    mbist_start      = 1'b1;
    mbist_rise_cycle = cycle;
  endtask

  // A fixed phase to clk_core, so that the lengths of two runs compare
  task automatic mbist_raise_aligned();
    @(posedge clk_core);
    #3.1 mbist_raise();
  endtask

  task automatic wait_mbist_done(input bit fail_expected, output longint length);
    // a new run clears the outputs of the last one within five cycles
    do begin
      @(negedge clk_core);
      if (cycle - mbist_rise_cycle > MBIST_CYCLES_MAX)
        fail($sformatf("mbist_done not set within %0d cycles", MBIST_CYCLES_MAX));
    end while (mbist_done !== 1'b1 || cycle - mbist_rise_cycle <= 5);
    length = cycle - mbist_rise_cycle;
    $display("INFO BIST done after %0d cycles", length);
    if (length < MBIST_CYCLES_MIN) fail($sformatf("mbist_done after %0d cycles, under %0d", length, MBIST_CYCLES_MIN));
    if (mbist_fail !== fail_expected) fail($sformatf("mbist_fail %b at the end of the run", mbist_fail));
    core_cycles(20);
    if (mbist_done !== 1'b1 || mbist_fail !== fail_expected) fail("BIST result not held");
  endtask

  // After a core reset with the pin held high: no run starts, so cand_ready
  // stays high once it has risen and the BIST outputs stay 0
  task automatic expect_no_run(input string what);
    core_cycles(8);
    repeat (40) begin
      @(negedge clk_core);
      if (cand_ready !== 1'b1) fail($sformatf("%s: cand_ready low, a run started", what));
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail($sformatf("%s: BIST outputs not 0", what));
    end
  endtask

  // BIST during traffic, then a core reset and a reload with the pin still
  // high; then BIST from the idle load state with a template write, which
  // BIST must drop, a restart that clears mbist_done, core resets during
  // runs, and the pin rising around the release of a core reset
  task automatic run_mbist();
    longint length;
    load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;
    push_group(G_MIXED, 0, 200);
    wait (events_checked >= 40);
    #3.1;
    mbist_raise();
    evt_ignore  = 1'b1;
    drive_abort = 1'b1;
    wait_mbist_done(1'b0, length);
    reg_expect(STATUS, STATUS_MBIST_DONE | STATUS_MBIST_FAIL | STATUS_LOAD_ACTIVE,
               STATUS_MBIST_DONE | STATUS_LOAD_ACTIVE, "STATUS after BIST");
    reg_expect(CONTROL, 32'h1, 32'h1, "CONTROL after BIST");

    // only a rising edge of the pin starts a run or sets LOAD
    core_cycles(4);
    core_reset(16);
    core_cycles(2);
    if (mbist_done !== 1'b0) fail("mbist_done not cleared by core reset");
    evt_ignore = 1'b0;
    expect_no_run("pin held high through a core reset");
    reg_expect(STATUS, STATUS_MBIST_DONE, 0, "STATUS after the core reset");
    load_templates(1'b0, 1'b1);
    reg_expect(CONTROL, 32'h1, 32'h0, "CONTROL cleared with the pin held high");
    push_group(G_EDGES, 0, case_count(G_EDGES));
    push_group(G_MIXED, 200, 40);
    drain("after BIST");
    mbist_start = 1'b0;

    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "load state before BIST");
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR before BIST");
    #5.3;
    mbist_raise();
    reg_idle(2);
    write_template_word(1'b0, 21);
    wait_mbist_done(1'b0, length);
    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after a template write during BIST");
    mbist_start = 1'b0;
    core_cycles(4);
    mbist_raise();
    core_cycles(8);
    if (mbist_done !== 1'b0) fail("mbist_done not cleared by a new start");
    wait_mbist_done(1'b0, length);
    mbist_start = 1'b0;

    mbist_reset_sweep(length);
    mbist_release_sweep(length);
  endtask

  // A core reset clears the BIST state, so after a reset at any point of a
  // run the next run takes as many cycles as an undisturbed one and passes.
  // The resets fall on every cycle of the entry, inside the march and just
  // before mbist_done, each with the pin held high through it.
  task automatic mbist_reset_sweep(output longint reference);
    longint length;
    core_cycles(20);
    mbist_raise_aligned();
    wait_mbist_done(1'b0, reference);
    mbist_start = 1'b0;
    mbist_offsets.delete();
    for (int k = 4; k <= 12; k++) mbist_offsets.push_back(k);
    mbist_offsets.push_back(reference / 2);
    mbist_offsets.push_back(reference - 12);
    foreach (mbist_offsets[i]) begin
      core_cycles(20);
      mbist_raise_aligned();
      core_cycles(int'(mbist_offsets[i]) - 1);
      core_reset_now(16);
      core_cycles(2);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("BIST outputs not cleared by a core reset %0d cycles into a run", mbist_offsets[i]));
      expect_no_run($sformatf("pin held high through a reset %0d cycles into a run", mbist_offsets[i]));
      mbist_start = 1'b0;
      core_cycles(20);
      mbist_raise_aligned();
      wait_mbist_done(1'b0, length);
      mbist_start = 1'b0;
      if (length != reference)
        fail($sformatf("run after a reset %0d cycles into a run takes %0d cycles, an undisturbed one %0d",
                       mbist_offsets[i], length, reference));
    end
  endtask

  // The pin rises in the middle of each cycle from the release of a core reset
  // to the seventh edge after it. The fourth rising edge after rst_core_n
  // rises is the first to sample the pin, so a rise before it starts no run,
  // and one after it starts a run of the usual length. After a rise that must
  // not start a run, a run started later must still take the usual length,
  // which it would not if a run had started at the release.
  task automatic mbist_release_sweep(input longint reference);
    longint length;
    for (int k = 0; k <= 6; k++) begin
      core_cycles(20);
      core_reset(16);
      repeat (k) @(posedge clk_core);
      #(period_ns / 2.0) mbist_raise();
      if (k < 4) begin
        repeat (40) begin
          @(negedge clk_core);
          if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail($sformatf("pin rising %0d edges after the reset release: BIST outputs not 0", k));
        end
        mbist_start = 1'b0;
        core_cycles(20);
        mbist_raise_aligned();
      end
      wait_mbist_done(1'b0, length);
      mbist_start = 1'b0;
      if (length != reference)
        fail($sformatf("pin rising %0d edges after the reset release: run takes %0d cycles, an undisturbed one %0d",
                       k, length, reference));
    end
  endtask

  // One fault in one SRAM, placed by the SRAM model from +sram_fault: the
  // run must end with mbist_fail, and a core reset clears it
  task automatic run_mbist_fault();
    string fault;
    longint length;
    if (!$value$plusargs("sram_fault=%s", fault)) fail("bench: test=mbist_fault needs +sram_fault");
    core_cycles(10);
    mbist_raise_aligned();
    wait_mbist_done(1'b1, length);
    reg_expect(STATUS, STATUS_MBIST_DONE | STATUS_MBIST_FAIL, STATUS_MBIST_DONE | STATUS_MBIST_FAIL,
               "STATUS after BIST with a fault");
    mbist_start = 1'b0;
    core_cycles(4);
    core_reset(16);
    core_cycles(2);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("BIST outputs not cleared by core reset");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  longint watchdog_cycles = 3000000;

  initial begin
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles) fail("watchdog: run did not finish");
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    foreach (code_x_seen[c]) begin
      code_x_seen[c] = 1'b0;
      code_y_seen[c] = 1'b0;
    end
    if (case_count(G_MIXED) == 0) fail("test cases not found under tests/cases");

    // power-up: both resets at their minimum length, asserted by an edge so
    // that the asynchronous resets act from any start state
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;

    // The simulator applies an asynchronous reset only on a falling edge, and
    // a random start can leave the lanes' reset copies low already. A pulse on
    // test_mode before the first clock edge lifts every reset net behind the
    // synchronizers once, so that the reset then falls on each of them.
    #1 test_mode = 1'b1;
    #1 test_mode = 1'b0;
    repeat (2) @(posedge clk_core);
    checks_on = 1'b1;
    fork
      begin
        repeat (16) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_reg);
        #3 rst_reg_n = 1'b1;
      end
    join
    check_reset_registers();

    case (test_name)
      "workload":       run_workload();
      "exact_sweep":    run_exact_sweep();
      "edges":          run_edges();
      "framing":        run_framing();
      "template_writes": run_template_writes();
      "reset_transfer": run_reset_transfer();
      "reset_traffic":  run_reset_traffic();
      "backpressure":   run_backpressure();
      "mbist":          run_mbist();
      "mbist_fault":    run_mbist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected.size() != 0) fail($sformatf("%0d events never seen", expected.size()));
    $display("INFO %0d events checked, %0d lost to core resets, %0d ignored during BIST, %0d framing errors, %0d cycles",
             events_checked, lost_events, events_ignored, framing_errors, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
