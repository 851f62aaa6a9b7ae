// =============================================================================
// evp_tb.sv
// Self-checking top testbench of the event positioner
// =============================================================================

`timescale 1ns/1ps

module evp_tb;

  // Multipliers per correlator in the lanes. A run at the smaller size sets
  // this value and the lanes' together.
  parameter int LANE_MULTIPLIERS = 8;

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
      if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high during core reset");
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
    bit          known;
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

  // Cleared by a BIST start, set again by a full template load; a candidate
  // accepted in between is scored against whatever the SRAMs hold
  bit      scores_known     = 1'b1;

  // The beat sweep's core resets leave good frames of beats taken from other
  // positions, whose events are not in the cases
  bit      frames_mixed_ok  = 1'b0;

  function automatic void frame_accept(input beat_t b);
    beat_t first;
    bit    mixed = 1'b0;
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
            mixed = 1'b1;
        if (mixed && !frames_mixed_ok) fail("bench: a good frame mixes the beats of several candidates");
        expected.push_back('{case_event(first.group, first.index), first.group, first.index,
                             scores_known && !mixed});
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

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE} ready_mode_t;

  ready_mode_t ready_mode     = READY_HIGH;
  bit          evt_forbidden  = 1'b0;
  longint      events_checked = 0;
  longint      events_ignored = 0;
  longint      events_unknown = 0;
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
        if (!e.known) events_unknown++;
        else if (s_evt_data !== e.word)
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
      READY_HIGH:   evt_ready <= 1'b1;
      READY_LOW:    evt_ready <= 1'b0;
      READY_TOGGLE: evt_ready <= ~evt_ready;
      default:      evt_ready <= 1'($urandom);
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
    scores_known = 1'b1;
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

    // The throughput targets hold for eight multipliers per correlator only.
    // With four, every word takes two cycles and the figures are printed.
    if (LANE_MULTIPLIERS != 8) begin
      $display("INFO throughput targets not judged with MULTIPLIERS %0d", LANE_MULTIPLIERS);
      return;
    end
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

    write_edge_sweep(1'b1);
    write_hold_sweep(1'b1);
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

    read_hold_sweep(1'b1);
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
  // Quiet window of a BIST start
  // ===========================================================================

  // Run edges count from the first clk_core edge after the pin rises, which
  // is edge 1 of the specification's sequence when the pin rises mid-cycle
  longint  reg_cycle       = 0;
  longint  reg_ack_edge    = 0;
  realtime core_edge_at    = 0.0;
  realtime reg_rise_at     = 0.0;

  always @(posedge clk_core) core_edge_at = $realtime;

  always @(posedge clk_reg) begin
    reg_cycle  <= reg_cycle + 1;
    reg_rise_at = $realtime;
  end

  // reg_ack is high in the cycle that follows the edge that took the request
  always @(negedge clk_reg) if (reg_ack) reg_ack_edge = reg_cycle;

  bit     quiet_on         = 1'b0;
  bit     quiet_streams    = 1'b0;
  longint quiet_edge3      = 0;
  longint quiet_reg_r      = 0;
  longint quiet_edges      = 0;
  bit     quiet_last_valid = 1'b0;
  bit     quiet_last_ready = 1'b0;

  always @(negedge rst_core_n) if (!test_mode) quiet_on = 1'b0;

  // From the cycle before edge 3 until the core reset no beat is taken, and
  // from edge 3 evt_valid rises at no edge
  always @(negedge clk_core) begin
    if (checks_on && quiet_on && quiet_streams && rst_core_n && cycle >= quiet_edge3 - 1) begin
      quiet_edges++;
      if (cand_ready !== 1'b0)
        fail($sformatf("cand_ready %b with cand_valid %b after edge %0d of the run, inside the quiet window",
                       cand_ready, cand_valid, cycle - mbist_rise_cycle));
      if (cycle >= quiet_edge3 && evt_valid !== 1'b0 && !(quiet_last_valid && !quiet_last_ready))
        fail($sformatf("evt_valid rose at edge %0d of the run, inside the quiet window",
                       cycle - mbist_rise_cycle));
    end
    quiet_last_valid = (evt_valid === 1'b1);
    quiet_last_ready = (evt_ready === 1'b1);
  end

  // Returns just after clk_core edge c
  task automatic core_until(input longint c);
    if (cycle >= c) fail($sformatf("bench: clk_core edge %0d has passed", c));
    while (cycle < c) begin
      @(posedge clk_core);
      #0.001;
    end
  endtask

  // Returns after clk_reg edge e and before the next one
  task automatic reg_until(input longint e);
    if (reg_cycle > e) fail($sformatf("bench: clk_reg edge %0d has passed", e));
    while (reg_cycle < e) begin
      @(posedge clk_reg);
      #0.001;
    end
  endtask

  // A register access that the port takes at clk_reg edge e
  task automatic reg_access_at(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                               input longint e, output logic [31:0] rdata);
    reg_until(e - 2);
    reg_access(write, addr, wdata, rdata);
    if (reg_ack_edge != e)
      fail($sformatf("bench: access meant for clk_reg edge %0d taken at edge %0d", e, reg_ack_edge));
  endtask

  task automatic reg_wr_at(input logic [15:0] addr, input logic [31:0] data, input longint e);
    logic [31:0] unused;
    reg_access_at(1'b1, addr, data, e, unused);
  endtask

  // Time of a clk_core edge that is still to come
  function automatic realtime core_edge_time(input longint c);
    return core_edge_at + real'(c - cycle) * period_ns;
  endfunction

  function automatic bit reg_edge_within(input realtime from_time, input realtime to_time);
    realtime next = reg_rise_at;
    while (next < from_time) next += 40.0;
    return next <= to_time;
  endfunction

  // The pin rises 3.1 ns after clk_core edge c, so edge 3 of the run is
  // edge c + 3 and edge R of the register side is the second clk_reg edge
  // after the rise
  task automatic pin_rise_at(input longint c);
    if (mbist_start !== 1'b0) fail("bench: the pin is already high");
    core_until(c);
    #3.099 mbist_raise();
    quiet_reg_r = reg_cycle + 2;
  endtask

  // Only the first run after a core reset opens the window
  task automatic quiet_start_at(input longint c, input bit streams);
    pin_rise_at(c);
    scores_known = 1'b0;
    if (!quiet_on) begin
      quiet_on      = 1'b1;
      quiet_streams = streams;
      quiet_edge3   = c + 3;
    end
  endtask

  function automatic string r_edge(input int offset);
    if (offset == 0) return "R";
    return offset > 0 ? $sformatf("R + %0d", offset) : $sformatf("R - %0d", -offset);
  endfunction

  task automatic expect_load(input bit value, input string what);
    reg_expect(CONTROL, 32'h1, 32'(value), what);
  endtask

  // Candidates scored with evt_ready low, so that the first event waits at
  // the port and the others in the buffer
  task automatic events_fill(inout int index, input int count);
    ready_mode = READY_LOW;
    push_group(G_MIXED, index, count);
    index += count;
    while (drive_queue.size() > 0 || current_valid) @(posedge clk_core);
    poll_status(STATUS_IDLE, STATUS_IDLE, "events buffered");
    if (evt_valid !== 1'b1) fail("no event offered with scored events waiting and evt_ready low");
  endtask

  // Pattern of evt_ready whose first edge at 1 is edge e
  typedef enum int {TAKE_HIGH, TAKE_PULSE, TAKE_TOGGLE} take_pattern_t;

  task automatic ready_from(input take_pattern_t pattern, input longint e);
    core_until(e - 2);
    ready_mode = (pattern == TAKE_TOGGLE) ? READY_TOGGLE : READY_HIGH;
    if (pattern == TAKE_PULSE) begin
      core_until(e - 1);
      ready_mode = READY_LOW;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Candidates around a start
  // ---------------------------------------------------------------------------

  // Beat k of a candidate of the given length meets edge n of the run. Beats
  // that meet edges 0 to 2 are transferred; the next one is held through the
  // window, or withdrawn, and the sender goes on after the core reset.
  task automatic candidate_point(input int length, input int k, input int n, input bit withdraw,
                                 inout int index);
    int     stored;
    int     sent;
    longint base;
    longint push_edge;
    longint release_edge;
    string  where;

    stored = k + 3 - n;
    if (stored < 0) stored = 0;
    if (stored > length) stored = length;
    where = $sformatf("beat %0d of %0d at edge %0d", k, length, n);
    if (withdraw) where = {where, ", withdrawn"};

    core_cycles(12);
    base      = beats_taken;
    push_edge = cycle + 8;
    fork
      begin
        core_until(push_edge);
        for (int b = 0; b < length; b++)
          push_beat(G_MIXED, index % case_count(G_MIXED), b, b == length - 1);
      end
      quiet_start_at(push_edge + 2 + k - n, 1'b1);
    join

    // before the reset
    core_until(quiet_edge3 + 40);
    if (beats_taken - base != stored)
      fail($sformatf("%s: %0d beats transferred before the window, %0d expected",
                     where, beats_taken - base, stored));
    if (withdraw) drive_abort = 1'b1;
    reg_expect(FRAMING, 32'hFF, 32'(framing_errors), {"FRAMING in the window, ", where});
    core_until(quiet_edge3 + 200);
    reg_expect(FRAMING, 32'hFF, 32'(framing_errors), {"FRAMING late in the window, ", where});

    // after it the held beat is beat index 0
    core_reset_now(16);
    release_edge = cycle;
    mbist_start  = 1'b0;
    sent = withdraw ? stored + 4 : length;
    if (withdraw) push_candidate(G_MIXED, (index + 1) % case_count(G_MIXED));
    core_until(release_edge + 9);
    if (sent > stored && beats_taken - base == stored)
      fail({where, ": no beat transferred by the ninth edge after the reset"});
    core_until(release_edge + 30);
    if (beats_taken - base != sent)
      fail($sformatf("%s: %0d beats transferred in all, %0d sent", where, beats_taken - base, sent));
    reg_idle(4);
    reg_expect(FRAMING, 32'hFF, 32'(framing_errors), {"FRAMING after the reset, ", where});
    index += 2;
  endtask

  // LOAD stays 1, so no candidate is ever scored
  task automatic run_quiet_candidates();
    int index = 0;
    int points = 0;
    int lengths[3] = '{4, 3, 5};
    evt_forbidden   = 1'b1;
    frames_mixed_ok = 1'b1;
    expect_load(1'b1, "LOAD before the sweep");
    foreach (lengths[i])
      for (int k = 0; k < lengths[i]; k++)
        for (int n = 0; n <= 5; n++) begin
          candidate_point(lengths[i], k, n, 1'b0, index);
          points++;
        end
    for (int k = 0; k < 4; k++) begin
      candidate_point(4, k, 3, 1'b1, index);
      candidate_point(4, k, 5, 1'b1, index);
      points += 2;
    end

    // the last candidate waits for LOAD
    core_reset(16);
    $display("INFO %0d start points, %0d quiet edges checked", points, quiet_edges);
  endtask

  // ---------------------------------------------------------------------------
  // Events around a start
  // ---------------------------------------------------------------------------

  task automatic run_quiet_events();
    take_pattern_t patterns[3] = '{TAKE_HIGH, TAKE_PULSE, TAKE_TOGGLE};
    longint length;
    longint base;
    longint take_edge;
    int     index = 0;
    int     points = 0;

    load_templates(1'b0, 1'b1);

    // an offered event outlasts a whole run and is taken after its end
    events_fill(index, 8);
    quiet_start_at(cycle + 4, 1'b1);
    base = events_checked;
    wait_mbist_done(1'b0, length);
    core_cycles(100);
    if (evt_valid !== 1'b1) fail("the event offered before the start was withdrawn");
    ready_from(TAKE_HIGH, cycle + 3);
    core_cycles(300);
    if (events_checked != base + 1)
      fail($sformatf("%0d events taken after a start with one offered", events_checked - base));
    core_reset(16);
    mbist_start = 1'b0;

    // the first edge with evt_ready at 1 swept over edges 0 to 5; the
    // templates are not reloaded, so later events are counted, not compared
    foreach (patterns[p])
      for (int n = 0; n <= 5; n++) begin
        reg_idle(2);
        reg_wr(CONTROL, 32'h0);
        expect_load(1'b0, "LOAD cleared after the core reset");
        events_fill(index, 6);
        take_edge = cycle + 10;
        fork
          ready_from(patterns[p], take_edge);
          quiet_start_at(take_edge - n, 1'b1);
        join
        core_until(quiet_edge3 + 150);
        core_reset_now(16);
        mbist_start = 1'b0;
        points++;
      end
    $display("INFO %0d start points, %0d events taken, %0d of them scored after BIST, %0d quiet edges checked",
             points, events_checked, events_unknown, quiet_edges);
  endtask

  // ---------------------------------------------------------------------------
  // End of a run
  // ---------------------------------------------------------------------------

  // Events buffered and a candidate offered through a whole run and a second
  // run in the same window; evt_ready rises in the run
  task automatic run_quiet_end();
    longint length;
    longint base;
    longint rise;
    int     index = 0;

    load_templates(1'b0, 1'b1);
    events_fill(index, 12);
    quiet_start_at(cycle + 4, 1'b1);
    rise = mbist_rise_cycle;
    base = events_checked;
    core_until(quiet_edge3);
    push_candidate(G_MIXED, index);
    index++;
    core_until(rise + 400);
    ready_mode = READY_HIGH;

    // the event SRAM wrappers read again from edge 10,264
    for (int e = 10263; e <= 10268; e++) begin
      core_until(rise + e);
      @(negedge clk_core);
      if (evt_valid !== 1'b0 || cand_ready !== 1'b0)
        fail($sformatf("after edge %0d of the run: evt_valid %b, cand_ready %b", e, evt_valid, cand_ready));
      if (mbist_done !== (e >= 10267))
        fail($sformatf("mbist_done %b after edge %0d of the run", mbist_done, e));
    end
    wait_mbist_done(1'b0, length);
    if (events_checked != base + 1)
      fail($sformatf("%0d events taken in the run, only the offered one may be", events_checked - base));
    core_cycles(500);

    // a second run keeps the window
    mbist_start = 1'b0;
    reg_idle(4);
    quiet_start_at(cycle + 2, 1'b1);
    core_until(mbist_rise_cycle + 3);
    @(negedge clk_core);
    if (mbist_done !== 1'b0) fail("mbist_done not cleared at edge 3 of a second run");
    wait_mbist_done(1'b0, length);
    core_cycles(200);
    if (events_checked != base + 1) fail("event taken after the second run");

    // both streams resume after the reset
    base = beats_taken;
    core_reset(16);
    mbist_start = 1'b0;
    core_cycles(20);
    if (beats_taken - base != 4)
      fail($sformatf("%0d beats of the held candidate taken after the reset", beats_taken - base));
    reg_idle(2);
    expect_load(1'b1, "LOAD after the core reset");
    base = events_checked;
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, "LOAD cleared after the core reset");
    drain("after the window");
    if (events_checked != base + 1) fail("no event for the candidate held through the window");
    $display("INFO %0d quiet edges checked", quiet_edges);
  endtask

  // ---------------------------------------------------------------------------
  // LOAD lock
  // ---------------------------------------------------------------------------

  // A whole run: writes of LOAD = 0 acknowledged and without effect, template
  // writes dropped and flagged, also after the run's end; then the pin
  // phase swept against clk_reg with a write of 0 at and after edge R + 1;
  // then a write of 0 swept over the clk_reg edges after rst_core_n falls
  task automatic run_load_lock();
    longint length;
    longint rise;
    longint fall_edge;
    longint take;
    logic [31:0] data;
    int     points = 0;

    evt_forbidden = 1'b1;

    // whole run
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, "LOAD cleared before the run");
    quiet_start_at(cycle + 4, 1'b0);
    rise = mbist_rise_cycle;
    core_until(rise + 2000);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b1, "LOAD after a write of 0 in the run");
    write_template_word(1'b0, 100);
    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after a template write in the run");
    reg_wr(ERROR, 32'h1);
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR cleared in the run");
    wait_mbist_done(1'b0, length);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b1, "LOAD after a write of 0 after the run's end");
    write_template_word(1'b0, 101);
    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after a template write after the run's end");
    reg_wr(ERROR, 32'h1);
    poll_status(STATUS_MBIST_DONE | STATUS_LOAD_ACTIVE, STATUS_MBIST_DONE | STATUS_LOAD_ACTIVE,
                "STATUS after the run");
    core_cycles(200);
    expect_load(1'b1, "LOAD late after the run's end");
    mbist_start = 1'b0;
    reg_idle(4);
    core_reset(16);
    reg_idle(2);
    expect_load(1'b1, "LOAD after the core reset");
    write_template_word(1'b0, 102);
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after a template write after the core reset");
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, "LOAD cleared after the core reset");
    poll_status(STATUS_LOAD_ACTIVE, 0, "LOAD cleared after the core reset");

    // a read at edge R + 2, or a write of 0 at edge R + 1 + j; a candidate
    // may wait complete in the input stage, and a write that lands before
    // R + 1 must not let the dispatcher take it
    for (int phase = 0; phase < 5; phase++)
      for (int j = -2; j <= 3; j++)
        for (int held = 0; held < 2; held++) begin
          if (held) begin
            reg_wr(CONTROL, 32'h1);
            push_candidate(G_MIXED, points % case_count(G_MIXED));
            while (drive_queue.size() > 0 || current_valid) @(posedge clk_core);
          end else begin
            reg_wr(CONTROL, 32'h0);
            expect_load(1'b0, "LOAD cleared before the start");
          end
          reg_idle(1);
          core_cycles(phase);
          #0.001;
          quiet_start_at(cycle + 2, 1'b0);
          if (j == -2) begin
            reg_access_at(1'b0, CONTROL, 32'h0, quiet_reg_r + 2, data);
            if (data[0] !== 1'b1) fail($sformatf("LOAD %b read at clk_reg edge R + 2", data[0]));
          end else begin
            take = quiet_reg_r + 1 + j;
            reg_wr_at(CONTROL, 32'h0, take);
            if (take < quiet_reg_r + 1) reg_idle(2);
            expect_load(1'b1, {"LOAD after a write of 0 at clk_reg edge ", r_edge(1 + j)});
          end
          core_cycles(40);
          reg_expect(STATUS, STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE,
                     $sformatf("STATUS at point %0d of the edge R sweep", j));
          core_until(mbist_rise_cycle + 150);
          core_reset_now(16);
          mbist_start = 1'b0;
          reg_idle(2);
          expect_load(1'b1, "LOAD after a core reset early in the run");
          points++;
        end

    // a write of 0 taken at the j-th clk_reg edge after rst_core_n falls:
    // refused up to the second edge, taken from the fourth
    for (int j = 1; j <= 6; j++)
      for (int pin = 0; pin < 2; pin++) begin
        reg_wr(CONTROL, 32'h0);
        expect_load(1'b0, "LOAD cleared before the start");
        quiet_start_at(cycle + 4, 1'b0);
        rise = mbist_rise_cycle;
        core_until(rise + 40);
        if (!pin) mbist_start = 1'b0;
        reg_wr(CONTROL, 32'h0);
        expect_load(1'b1, "LOAD after a write of 0 in the run");
        core_until(rise + 250);
        fall_edge = reg_cycle + 3;
        fork
          begin
            reg_until(fall_edge);
            @(posedge clk_core);
            core_reset_now(16);
          end
          reg_wr_at(CONTROL, 32'h0, fall_edge + j);
        join
        reg_idle(1);
        reg_rd(CONTROL, data);
        if (j <= 2 && data[0] !== 1'b1)
          fail($sformatf("LOAD %b after a write of 0 at clk_reg edge %0d after rst_core_n fell, pin %0d",
                         data[0], j, pin));
        if (j >= 4 && data[0] !== 1'b0)
          fail($sformatf("LOAD %b after a write of 0 at clk_reg edge %0d after rst_core_n fell, pin %0d",
                         data[0], j, pin));
        if (data[0] === 1'b1) begin
          reg_wr(CONTROL, 32'h0);
          expect_load(1'b0, "LOAD cleared after the core reset");
        end
        mbist_start = 1'b0;
        reg_idle(2);
        points++;
      end
    $display("INFO %0d lock points", points);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in a run
  // ---------------------------------------------------------------------------

  // A reset that falls before the quiet flag can reach clk_reg leaves the
  // lock to the copy of the start, so the early points pick a pin phase with
  // no clk_reg edge between edge 3 and the reset
  task automatic core_reset_point(input longint k);
    longint c;
    longint base;
    longint release_edge;
    bit     early;
    string  where;

    where = $sformatf("core reset at edge %0d", k);
    early = (k < 10);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, "LOAD cleared before the start");
    c = cycle + 3;
    while (early && reg_edge_within(core_edge_time(c + 3), core_edge_time(c + k) + 1.5)) c++;
    quiet_start_at(c, 1'b1);

    // three beats without cand_last, offered from edge 3, so that nothing is
    // dispatched once LOAD is cleared
    core_until(quiet_edge3 - 1);
    base = beats_taken;
    for (int b = 0; b < 3; b++) push_beat(G_MIXED, 0, b, 1'b0);

    // late in the run: lock and template writes
    if (k > 1000) begin
      reg_wr(CONTROL, 32'h0);
      expect_load(1'b1, {"LOAD after a write of 0 before the ", where});
      write_template_word(1'b0, 200);
      reg_expect(ERROR, 32'h1, 32'h1, {"ERROR after a template write before the ", where});
      reg_wr(ERROR, 32'h1);
    end

    // the write of 0 at R + 2 falls inside the early resets
    if (early) begin
      fork
        begin
          core_until(mbist_rise_cycle + k);
          core_reset_now(16);
        end
        reg_wr_at(CONTROL, 32'h0, quiet_reg_r + 2);
      join
    end else begin
      core_until(mbist_rise_cycle + k);
      core_reset_now(16);
    end
    release_edge = cycle;
    core_cycles(2);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail({"BIST outputs not cleared by a ", where});
    core_until(release_edge + 20);
    if (beats_taken - base != 3)
      fail($sformatf("%s: %0d of 3 held beats taken after it", where, beats_taken - base));
    reg_idle(2);
    expect_load(1'b1, {"LOAD after a ", where});
    write_template_word(1'b0, 201);
    reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after a template write following a ", where});
    if (early) begin
      mbist_start = 1'b0;
      reg_idle(4);
    end
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, {"LOAD cleared after a ", where});
    mbist_start = 1'b0;

    // drops the three beats
    core_reset(16);
  endtask

  task automatic run_bist_core_reset();
    longint offsets[5] = '{3, 4, 40, 5000, 10266};
    evt_forbidden = 1'b1;
    foreach (offsets[i]) core_reset_point(offsets[i]);
    $display("INFO %0d core reset points, %0d quiet edges checked", $size(offsets), quiet_edges);
  endtask

  // A start that no quiet flag follows locks LOAD at clk_reg edges R + 1 and
  // R + 2 only. Either the core reset falls at edge n of the run, before any
  // clk_reg edge has sampled the flag, or the pin rises after edge n of a
  // core reset and starts no run (n = 19 puts the rise in the cycle before
  // the first edge that samples the pin). A write of 0 taken at edge R + j
  // is refused up to R + 2 and takes effect from R + 3, whatever the pin does.
  // With late set, edge R - 1 follows the reset, so that R + 2 is the fourth
  // clk_reg edge after rst_core_n falls.
  task automatic early_lock_point(input bit pin_in_reset, input bit late, input longint n, input int j);
    longint rise_edge;
    longint reset_edge;
    string  where;

    if (!pin_in_reset) where = $sformatf("core reset at edge %0d, edge R - 1 %s it", n, late ? "after" : "before");
    else if (n <= 16) where = $sformatf("pin rising after edge %0d of a core reset", n);
    else where = $sformatf("pin rising after edge %0d after a core reset", n - 16);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, {"LOAD cleared before the pin rises, ", where});

    if (pin_in_reset) begin
      reset_edge = cycle + 2;
      rise_edge  = reset_edge + n;
    end else begin
      rise_edge = cycle + 3;
      while (reg_edge_within(core_edge_time(rise_edge + 3), core_edge_time(rise_edge + n) + 1.5) ||
             reg_edge_within(core_edge_time(rise_edge) + 3.2, core_edge_time(rise_edge + 3)) == late)
        rise_edge++;
      reset_edge = rise_edge + n;
    end
    fork
      begin
        core_until(reset_edge);
        core_reset_now(16);
      end
      begin
        if (pin_in_reset) pin_rise_at(rise_edge);
        else quiet_start_at(rise_edge, 1'b0);
        reg_wr_at(CONTROL, 32'h0, quiet_reg_r + j);
        reg_idle(1);
        expect_load(j <= 2, {"LOAD after a write of 0 at clk_reg edge ", r_edge(j), ", ", where});
        if (j <= 2) begin
          reg_wr(CONTROL, 32'h0);
          expect_load(1'b0, {"LOAD after a later write of 0 with the pin high, ", where});
        end
      end
    join

    // no run after a rise in reset, so the input stays ready and writes apply
    if (pin_in_reset) begin
      expect_no_run(where);
      reg_wr(CONTROL, 32'h1);
      poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state, ", where});
      write_template_word(1'b0, 400 + j);
      reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after a template write, ", where});
    end
    mbist_start = 1'b0;
    reg_idle(4);
  endtask

  task automatic run_bist_early_reset();
    int points = 0;
    int starts[5] = '{3, 4, 1, 15, 19};
    evt_forbidden = 1'b1;
    foreach (starts[i])
      for (int late = 0; late <= int'(i < 2); late++)
        for (int j = 1; j <= 3; j++) begin
          early_lock_point(i >= 2, late != 0, starts[i], j);
          points++;
        end
    $display("INFO %0d lock points", points);
  endtask

  // ---------------------------------------------------------------------------
  // clk_reg reset in a window
  // ---------------------------------------------------------------------------

  task automatic reg_reset_point(input string where);
    reg_reset(8);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b1, {"LOAD after a write of 0 in the first access after a ", where});
    reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after a ", where});
    write_template_word(1'b0, 300);
    reg_expect(ERROR, 32'h1, 32'h1, {"ERROR after a template write following a ", where});
    reg_wr(ERROR, 32'h1);
    reg_idle(10);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b1, {"LOAD after a later write of 0 following a ", where});
  endtask

  task automatic reg_reset_end(input string where);
    mbist_start = 1'b0;
    reg_idle(4);
    core_reset(16);
    reg_idle(2);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, {"LOAD cleared after the core reset that follows a ", where});
  endtask

  // clk_reg resets from edge R on, in the run and after its end
  task automatic run_bist_reg_reset();
    longint length;
    string  where;

    for (int j = 0; j <= 2; j++) begin
      where = {"clk_reg reset at clk_reg edge ", r_edge(j)};
      reg_wr(CONTROL, 32'h0);
      expect_load(1'b0, "LOAD cleared before the start");
      quiet_start_at(cycle + 4, 1'b0);
      reg_until(quiet_reg_r + j - 1);
      reg_reset_point(where);
      reg_reset_end(where);
    end

    where = "clk_reg reset in the run, pin low";
    reg_wr(CONTROL, 32'h0);
    quiet_start_at(cycle + 4, 1'b0);
    core_until(mbist_rise_cycle + 100);
    mbist_start = 1'b0;
    core_until(mbist_rise_cycle + 3000);
    reg_reset_point(where);
    reg_reset_end(where);

    where = "clk_reg reset after the run's end, pin high";
    reg_wr(CONTROL, 32'h0);
    quiet_start_at(cycle + 4, 1'b0);
    wait_mbist_done(1'b0, length);
    reg_reset_point(where);
    reg_reset_end(where);

    // outside a window the first access after a clk_reg reset clears LOAD
    reg_reset(8);
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, "LOAD after a write of 0 in the first access after a clk_reg reset outside a window");
  endtask

  // ---------------------------------------------------------------------------
  // Reload after BIST
  // ---------------------------------------------------------------------------

  // The host sequence after a run: core reset, full reload, LOAD cleared
  task automatic run_bist_reload();
    longint length;
    load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;
    push_group(G_MIXED, 0, 16);
    drain("before BIST");
    core_cycles(10);
    mbist_raise_aligned();
    wait_mbist_done(1'b0, length);
    mbist_start = 1'b0;
    reg_idle(4);
    core_reset(16);
    load_templates(1'b1, 1'b1);
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the reload");
    ready_mode = READY_RANDOM;
    push_group(G_RELOAD, 0, case_count(G_RELOAD));
    drain("set B after BIST");
  endtask

  // ---------------------------------------------------------------------------
  // Template writes around the window
  // ---------------------------------------------------------------------------

  // Time of clk_reg edge e
  function automatic realtime reg_edge_at(input longint e);
    return reg_rise_at + real'(e - reg_cycle) * 40.0;
  endfunction

  function automatic realtime reg_edge_after(input realtime t);
    realtime next = reg_rise_at;
    while (next <= t) next += 40.0;
    return next;
  endfunction

  function automatic longint core_edge_after(input realtime t);
    longint c = cycle + 1;
    while (core_edge_time(c) <= t) c++;
    return c;
  endfunction

  // The core side takes a template write at the third clk_core edge after
  // the clk_reg edge that takes the request: two synchronizer stages, then
  // the acknowledge. The pin is placed so that this is edge n of the run. A
  // write taken at edge 1, 2 or 3 is applied, because the crossing decides
  // on the quiet flag as it stands before the edge, and one taken from edge
  // 4 on is dropped and flagged. LOAD stays 1 and the block idle throughout.
  task automatic template_start_point(input int n, input int addr, inout int misses, inout string seen);
    longint      take_reg;
    longint      take_core;
    realtime     lag;
    logic [31:0] data;

    take_reg  = reg_cycle + 4;
    take_core = core_edge_after(reg_edge_at(take_reg)) + 2;
    lag       = core_edge_time(take_core - 2) - reg_edge_at(take_reg);
    fork
      quiet_start_at(take_core - n, 1'b0);
      begin
        reg_until(take_reg - 2);
        write_template_word(1'b1, addr);
      end
    join
    reg_rd(ERROR, data);
    $display("INFO template write taken at edge %0d of the run, first clk_core edge %0.2f ns after clk_reg: %s",
             n, lag, data[0] ? "dropped" : "applied");
    if (data[0] !== 1'(n >= 4)) begin
      seen = {seen, (misses > 0) ? ", " : "", $sformatf("edge %0d %s", n, data[0] ? "dropped" : "applied")};
      misses++;
    end

    reg_wr(ERROR, 32'h1);
    core_reset(16);
    mbist_start = 1'b0;
    reg_idle(4);
  endtask

  // Every miss is collected first, so that the record shows each point
  task automatic run_template_at_start();
    string seen   = "";
    int    misses = 0;
    int    points = 0;
    evt_forbidden = 1'b1;
    expect_load(1'b1, "LOAD before the template write sweep");
    for (int round = 0; round < 4; round++)
      for (int n = 1; n <= 5; n++) begin
        template_start_point(n, 8 * points + round, misses, seen);
        points++;
      end
    if (misses > 0)
      fail($sformatf("template writes taken around the start: %0d of %0d points with the wrong outcome (%s)",
                     misses, points, seen));
    $display("INFO %0d template write points", points);
  endtask

  // The register side takes a template write at clk_reg edge E in the
  // window, and the closing core reset falls k clk_core edges after E. The
  // core side takes the write at the third edge and acknowledges it at the
  // fifth, when the lanes would write it. E is chosen so that E + 40 ns falls
  // between the fourth and fifth edges, so the register side cannot capture
  // that acknowledge before the next clk_reg edge, E + 80 ns. Up to the sixth
  // edge the write is therefore taken again after the reset and applied, and
  // reg_ack carries that outcome. At the tenth edge the register side has
  // captured the acknowledge, and the write ends dropped and flagged.
  task automatic retake_point(input bit run_ends, input int k, input int addr, input bit score);
    longint      length;
    longint      take_reg;
    longint      first_edge;
    longint      reset_edge;
    realtime     capture_at;
    logic [31:0] data;
    string       where;

    where = $sformatf("template write pending at a core reset %0d clk_core edges after clk_reg took it, %s",
                      k, run_ends ? "after the run's end" : "in the run");
    quiet_start_at(cycle + 4, 1'b1);
    if (run_ends) wait_mbist_done(1'b0, length);
    else core_until(mbist_rise_cycle + 300);

    take_reg   = latest_phase(reg_cycle + 3);
    first_edge = core_edge_after(reg_edge_at(take_reg));
    reset_edge = first_edge + k - 1;
    capture_at = reg_edge_after(core_edge_time(first_edge + 4));
    if ((capture_at + 1.5 < core_edge_time(reset_edge)) != (k > 6) ||
        reg_edge_within(core_edge_time(reset_edge) + 0.5, core_edge_time(reset_edge) + 1.5))
      fail({"bench: the reset misses its place, ", where});
    fork
      begin
        core_until(reset_edge);
        core_reset_now(16);
      end
      begin
        reg_until(take_reg - 2);
        write_template_word(1'b1, addr);
      end
    join
    reg_rd(ERROR, data);
    if (data[0] !== 1'(k > 6)) fail($sformatf("%s: ERROR.TW_DROPPED %b after its reg_ack", where, data[0]));
    reg_wr(ERROR, 32'h1);
    mbist_start = 1'b0;
    reg_idle(4);
    expect_load(1'b1, {"LOAD after the closing reset, ", where});
    if (score) retake_score(addr, where);
  endtask

  // Every other half-word loaded, set B where the reset sweep writes it, and
  // the sweep candidates scored in four rounds, so that the half-word taken
  // again is checked in every lane
  task automatic retake_score(input int addr, input string where);
    bit swept[2048];
    for (int i = 0; i < int'(sweep_list[0]); i++) swept[sweep_list[1 + i]] = 1'b1;
    if (!swept[addr]) fail("bench: the scored half-word is not in the sweep list");
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state, ", where});
    for (int a = 0; a < 2048; a++)
      if (a != addr) write_template_word(swept[a], a);
    reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after the reload, ", where});
    scores_known  = 1'b1;
    evt_forbidden = 1'b0;
    reg_wr(CONTROL, 32'h0);
    ready_mode = READY_HIGH;
    push_group(G_SWEEP, 0, 4 * case_count(G_SWEEP));
    drain({"sweep candidates, ", where});
    evt_forbidden = 1'b1;
    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state again, ", where});
  endtask

  // Outside load state the write taken again after a core reset must be
  // dropped and flagged. The reset is held past its minimum until a clk_reg
  // edge falls in the first clk_core cycle after the core logic leaves reset,
  // where the register side would take a stray acknowledge for the outcome.
  task automatic retake_unloaded_point(input int k, input int addr);
    longint      take_reg;
    longint      reset_edge;
    longint      release_edge;
    logic [31:0] data;
    string       where;

    where = $sformatf("template write outside load state pending at a core reset %0d clk_core edges after clk_reg took it",
                      k);
    reg_wr(CONTROL, 32'h0);
    poll_status(STATUS_LOAD_ACTIVE, 0, {"LOAD cleared, ", where});

    take_reg     = latest_phase(reg_cycle + 3);
    reset_edge   = core_edge_after(reg_edge_at(take_reg)) + k - 1;
    release_edge = reset_edge + 16;
    while (!reg_edge_within(core_edge_time(release_edge + 4) + 0.5, core_edge_time(release_edge + 5) - 0.5))
      release_edge++;
    fork
      begin
        core_until(reset_edge);
        #1 rst_core_n = 1'b0;
        core_until(release_edge);
        #1 rst_core_n = 1'b1;
      end
      begin
        reg_until(take_reg - 2);
        write_template_word(1'b1, addr);
      end
    join
    reg_rd(ERROR, data);
    if (data[0] !== 1'b1) fail($sformatf("%s: ERROR.TW_DROPPED %b after its reg_ack", where, data[0]));
    reg_wr(ERROR, 32'h1);
    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state, ", where});
  endtask

  // The scored half-words are the sweep's first two, which change some sweep
  // event whatever value a whole run leaves in them
  task automatic run_template_retake();
    int steps[6] = '{1, 2, 3, 4, 6, 10};
    int points = 0;
    evt_forbidden = 1'b1;
    foreach (steps[i]) begin
      retake_point(1'b0, steps[i], 600 + i, 1'b0);
      retake_point(1'b1, steps[i], (steps[i] == 1) ? int'(sweep_list[1]) :
                                   (steps[i] == 4) ? int'(sweep_list[2]) : 700 + i,
                   steps[i] == 1 || steps[i] == 4);
      points += 2;
    end
    retake_unloaded_point(1, 800);
    retake_unloaded_point(4, 801);
    points += 2;
    $display("INFO %0d reset points, %0d events checked, %0d quiet edges checked",
             points, events_checked, quiet_edges);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset inside the quiet flag's synchronizer
  // ---------------------------------------------------------------------------

  // The first clk_reg edge after edge 3, F, takes the quiet flag into the
  // first stage of its synchronizer, and the core reset falls in the first
  // clk_core cycle after F, before the second stage takes it. F is edge
  // R - 1 when no clk_reg edge falls between the pin's rise and edge 3, and
  // edge R otherwise. The synchronized flag falls at F + 2, and the start's
  // copy holds the lock at R + 2, so a write of 0 at R + 1 or R + 2 is
  // refused and one from R + 3 on takes effect, for either F.
  task automatic flag_reset_point(input bit early_flag, input int j);
    longint      rise_edge;
    longint      reset_edge;
    realtime     rise;
    realtime     edge3;
    realtime     flag_at;
    logic [31:0] data;
    string       where;

    where = $sformatf("core reset after the flag's first stage took it at clk_reg edge %s, write of 0 at %s",
                      r_edge(early_flag ? -1 : 0), r_edge(j));
    reg_wr(CONTROL, 32'h0);
    expect_load(1'b0, {"LOAD cleared before the pin rises, ", where});

    rise_edge = cycle + 3;
    forever begin
      rise    = core_edge_time(rise_edge) + 3.1;
      edge3   = core_edge_time(rise_edge + 3);
      flag_at = reg_edge_after(rise);
      if (early_flag && flag_at > edge3 + 1.0) break;
      if (!early_flag && flag_at > rise + 0.5 && flag_at < edge3 - 1.0) begin
        flag_at += 40.0;
        break;
      end
      rise_edge++;
    end
    reset_edge = core_edge_after(flag_at + 0.5);

    fork
      begin
        core_until(reset_edge);
        core_reset_now(16);
      end
      begin
        quiet_start_at(rise_edge, 1'b0);
        reg_wr_at(CONTROL, 32'h0, quiet_reg_r + j);
        reg_idle(1);
        reg_rd(CONTROL, data);
        if (data[0] !== 1'(j <= 2)) fail($sformatf("%s: LOAD %b", where, data[0]));
      end
    join
    mbist_start = 1'b0;
    reg_idle(4);
  endtask

  task automatic run_bist_flag_reset();
    int points = 0;
    evt_forbidden = 1'b1;
    for (int round = 0; round < 2; round++)
      for (int early_flag = 0; early_flag < 2; early_flag++)
        for (int j = 1; j <= 5; j++) begin
          flag_reset_point(early_flag != 0, j);
          points++;
        end
    $display("INFO %0d lock points", points);
  endtask

  // ===========================================================================
  // Core reset between the take and the lanes' write edge
  // ===========================================================================

  // The core side takes a template write at the third clk_core edge after the
  // clk_reg edge E that takes the request, and the lanes write the word two
  // edges later. E is chosen so that its first clk_core edge comes late, and
  // the capture edge E + 40 ns then falls between the take and the write edge.
  // A register side that captured an acknowledge raised at the take would
  // lose the word to a reset between those two edges.
  localparam real WRITE_EDGE_FIRST = -0.875;
  localparam real WRITE_EDGE_STEP  = 0.25;
  localparam real WRITE_EDGE_AFTER = 1.0;

  string WRITE_EDGE_CLASSES[4] = '{"before the take", "before the capture edge",
                                   "between the capture edge and the write edge", "after the write edge"};
  int    write_edge_classes[4];

  function automatic realtime first_core_lag(input longint e);
    return core_edge_time(core_edge_after(reg_edge_at(e))) - reg_edge_at(e);
  endfunction

  function automatic bit late_phase(input longint e);
    realtime lag = first_core_lag(e);
    return lag > 40.0 - 4.0 * period_ns + 0.5 && lag < period_ns - 0.3;
  endfunction

  // Of the ten clk_reg edges from e, the one whose first clk_core edge comes
  // latest, with the clk_core edge before it at least 0.3 ns ahead
  function automatic longint latest_phase(input longint e);
    longint best = -1;
    for (longint c = e; c < e + 10; c++)
      if (late_phase(c) && (best < 0 || first_core_lag(c) > first_core_lag(best))) best = c;
    if (best < 0) fail("bench: no clk_reg edge with a late clk_core edge");
    return best;
  endfunction

  // The sweep patches of template 0, four times each, so that every lane
  // scores them, with LOAD cleared and set again around them
  task automatic template_zero_score(input string where);
    reg_wr(CONTROL, 32'h0);
    ready_mode = READY_HIGH;
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < 3; c++) push_candidate(G_SWEEP, c);
    drain({"candidates of the written template, ", where});
    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state, ", where});
  endtask

  // Half-word addr holds set A, and the write of set B meets a core reset
  // that asserts offset ns after the take and lasts the minimum 16 cycles
  task automatic write_edge_step(input int step, input real offset, input int addr);
    longint      take_reg;
    realtime     take_at;
    realtime     capture_at;
    realtime     write_at;
    realtime     reset_at;
    logic [31:0] data;
    string       where;
    string       base_name = test_name;
    int          kind;
    int          latency;

    take_reg   = latest_phase(reg_cycle + 3);
    take_at    = core_edge_time(core_edge_after(reg_edge_at(take_reg)) + 2);
    capture_at = reg_edge_after(take_at);
    write_at   = take_at + 2.0 * period_ns;
    reset_at   = take_at + offset;
    if (!(capture_at > take_at + 0.5 && capture_at < write_at - 0.5))
      fail("bench: no clk_reg edge between the take and the write edge");
    kind = (reset_at < take_at) ? 0 : (reset_at < capture_at) ? 1 : (reset_at < write_at) ? 2 : 3;
    where = $sformatf("reset %0.3f ns after the take, %0.3f ns after the clk_reg edge that follows it",
                      offset, reset_at - capture_at);
    test_name = $sformatf("%s step=%0d", base_name, step);

    fork
      begin
        #(reset_at - $realtime) rst_core_n = 1'b0;
        #(16.0 * period_ns) rst_core_n = 1'b1;
      end
      begin
        reg_until(take_reg - 2);
        write_template_word(1'b1, addr);
      end
    join

    // reg_ack must report the word applied, and the events show it written
    latency = last_access_cycles;
    reg_rd(ERROR, data);
    if (data[0] !== 1'b0) fail($sformatf("%s: ERROR.TW_DROPPED %b after its reg_ack", where, data[0]));
    $display("INFO write edge step %0d: %s, %s, reg_ack after %0d clk_reg cycles",
             step, where, WRITE_EDGE_CLASSES[kind], latency);
    write_edge_classes[kind]++;
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"after the reset, ", where});
    template_zero_score(where);
    test_name = base_name;
  endtask

  // Swept half-words of template 0, in load state over the swept set
  task automatic swept_state(input bit swept_loaded, output int words[$]);
    bit swept[2048];
    for (int i = 0; i < int'(sweep_list[0]); i++) begin
      swept[sweep_list[1 + i]] = 1'b1;
      if (sweep_list[1 + i] < 16'd8) words.push_back(int'(sweep_list[1 + i]));
    end
    if (words.size() == 0) fail("bench: template 0 has no swept half-word");

    reg_wr(CONTROL, 32'h1);
    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "load state");
    if (!swept_loaded) begin
      for (int a = 0; a < 2048; a++) write_template_word(swept[a], a);
      scores_known = 1'b1;
    end
  endtask

  // The swept half-words of template 0 come first in the sweep list, and the
  // first three sweep candidates are the patches of template 0, which the case
  // generator checks against a loss of each of them. Each step rewrites its
  // half-word from set A first, so that the step starts from the swept state
  // with that one word changed, and a lost write shows as a wrong event.
  task automatic write_edge_sweep(input bit swept_loaded);
    int   words[$];
    int   first = 0;
    int   last;
    int   steps;
    real  offset;

    void'($value$plusargs("first_step=%d", first));
    swept_state(swept_loaded, words);

    steps = int'($floor((2.0 * period_ns + WRITE_EDGE_AFTER - WRITE_EDGE_FIRST) / WRITE_EDGE_STEP)) + 1;
    last  = steps - 1;
    void'($value$plusargs("last_step=%d", last));
    for (int step = first; step <= last; step++) begin
      offset = WRITE_EDGE_FIRST + WRITE_EDGE_STEP * step;
      write_template_word(1'b0, words[step % words.size()]);
      write_edge_step(step, offset, words[step % words.size()]);
    end
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the write edge sweep");
    $display("INFO write edge sweep: %0d steps, %0d %s, %0d %s, %0d %s, %0d %s", last + 1 - first,
             write_edge_classes[0], WRITE_EDGE_CLASSES[0], write_edge_classes[1], WRITE_EDGE_CLASSES[1],
             write_edge_classes[2], WRITE_EDGE_CLASSES[2], write_edge_classes[3], WRITE_EDGE_CLASSES[3]);
  endtask

  // ===========================================================================
  // Core reset in the SRAM hold window
  // ===========================================================================

  // Core resets that assert 0.05 to 1.35 ns after a clk_core edge at which
  // the lanes write or read the template SRAMs, past the longest hold window
  // of the macro (1.38 ns). The SRAM model reports any input that moves
  // inside its window. +hold_step=N runs step N alone.
  localparam real HOLD_FIRST = 0.05;
  localparam real HOLD_STEP  = 0.1;
  localparam int  HOLD_STEPS = 14;

  task automatic hold_steps(output int first, output int last);
    first = 0;
    last  = HOLD_STEPS - 1;
    if ($value$plusargs("hold_step=%d", first)) last = first;
  endtask

  // The lanes write set B at edge 5 of the transfer, and the reset asserts
  // offset ns later. E is placed as in write_edge_step, so the register side
  // could capture the acknowledge only at E + 80 ns, after the clk_core logic
  // has taken the reset, and the write must be taken again.
  task automatic write_hold_step(input int step, input real offset, input int addr);
    longint      take_reg;
    realtime     write_at;
    logic [31:0] data;
    string       where;

    take_reg = latest_phase(reg_cycle + 3);
    write_at = core_edge_time(core_edge_after(reg_edge_at(take_reg)) + 4);
    where    = $sformatf("write hold step %0d, reset %0.2f ns after the write edge", step, offset);
    fork
      begin
        #(write_at + offset - $realtime) rst_core_n = 1'b0;
        #(16.0 * period_ns) rst_core_n = 1'b1;
      end
      begin
        reg_until(take_reg - 2);
        write_template_word(1'b1, addr);
      end
    join

    if (reg_ack_edge <= take_reg + 7)
      fail($sformatf("%s: reg_ack at clk_reg edge E + %0d, the write was not taken again", where,
                     reg_ack_edge - take_reg));
    reg_rd(ERROR, data);
    if (data[0] !== 1'b0) fail($sformatf("%s: ERROR.TW_DROPPED %b after its reg_ack", where, data[0]));
    $display("INFO %s, reg_ack at clk_reg edge E + %0d", where, reg_ack_edge - take_reg);
  endtask

  // Each step rewrites one swept half-word of template 0 from set A first.
  // Template 0 is scored once every swept half-word has had its step.
  task automatic write_hold_sweep(input bit swept_loaded);
    int words[$];
    int first;
    int last;
    int addr;

    hold_steps(first, last);
    swept_state(swept_loaded, words);
    for (int step = first; step <= last; step++) begin
      addr = words[step % words.size()];
      write_template_word(1'b0, addr);
      write_hold_step(step, HOLD_FIRST + HOLD_STEP * step, addr);
      if ((step + 1) % words.size() == 0 || step == last)
        template_zero_score($sformatf("write hold steps to %0d", step));
    end
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the write hold sweep");
  endtask

  // The pin falls between the third and fourth clk_core edges after the write
  // edge, and the clk_core logic takes the reset at the third edge after the
  // fall, after the clk_reg edge at E + 80 ns that captures the acknowledge.
  // The transfer must then end without a second take. A reset taken at the
  // first or second edge after the fall would clear the acknowledge ahead of
  // that capture edge, and reg_ack would come only after the retake.
  localparam real ACK_RESET_FIRST = 3.2;
  localparam real ACK_RESET_STEP  = 0.3;
  localparam int  ACK_RESET_STEPS = 3;

  task automatic ack_reset_step(input int step, input real periods, input int addr);
    longint      take_reg;
    realtime     write_at;
    logic [31:0] data;
    string       where;

    take_reg = latest_phase(reg_cycle + 3);
    write_at = core_edge_time(core_edge_after(reg_edge_at(take_reg)) + 4);
    where    = $sformatf("ack reset step %0d, reset %0.1f periods after the write edge", step, periods);
    fork
      begin
        #(write_at + periods * period_ns - $realtime) rst_core_n = 1'b0;
        #(16.0 * period_ns) rst_core_n = 1'b1;
      end
      begin
        reg_until(take_reg - 2);
        write_template_word(1'b1, addr);
      end
    join

    if (reg_ack_edge > take_reg + 7)
      fail($sformatf("%s: reg_ack at clk_reg edge E + %0d, the write was taken again", where,
                     reg_ack_edge - take_reg));
    reg_rd(ERROR, data);
    if (data[0] !== 1'b0) fail($sformatf("%s: ERROR.TW_DROPPED %b after its reg_ack", where, data[0]));
    $display("INFO %s, reg_ack at clk_reg edge E + %0d", where, reg_ack_edge - take_reg);
  endtask

  task automatic ack_reset_sweep();
    int words[$];

    swept_state(1'b0, words);
    for (int step = 0; step < ACK_RESET_STEPS; step++) begin
      write_template_word(1'b0, words[step % words.size()]);
      ack_reset_step(step, ACK_RESET_FIRST + ACK_RESET_STEP * step, words[step % words.size()]);
    end
    template_zero_score("ack reset steps");
    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the ack reset steps");
  endtask

  // In back-to-back traffic each reset waits until four good candidates have
  // been taken since the reset before, and 40 cycles more, so that all four
  // lanes are in their coarse pass and read both SRAMs at every edge. The
  // candidates after the last reset are scored.
  task automatic read_hold_sweep(input bit loaded);
    int     first;
    int     last;
    int     index = 0;
    longint base;

    hold_steps(first, last);
    if (!loaded) load_templates(1'b0, 1'b1);
    ready_mode = READY_HIGH;
    for (int step = first; step <= last; step++) begin
      push_group(G_MIXED, index, 6);
      index += 6;
      base = candidates_taken;
      wait (candidates_taken >= base + 4);
      core_cycles(40);
      #(HOLD_FIRST + HOLD_STEP * step) rst_core_n = 1'b0;
      #(16.0 * period_ns) rst_core_n = 1'b1;
      $display("INFO read hold step %0d, reset %0.2f ns after a clk_core edge in a coarse pass", step,
               HOLD_FIRST + HOLD_STEP * step);
    end
    push_group(G_MIXED, index, 8);
    drain("candidates after the read hold sweep");
  endtask

  // ===========================================================================
  // ERROR.UNMAPPED
  // ===========================================================================

  // Every run starts with check_reset_registers, whose accesses to 0x8004 and
  // 0x9000 set UNMAPPED, so each case below clears it first. ERROR is read
  // under a full mask, so bits 31:2 must read 0.
  localparam logic [31:0] ERROR_DROPPED  = 32'h1;
  localparam logic [31:0] ERROR_UNMAPPED = 32'h2;

  logic [15:0] unmapped_ends[4] = '{16'h0800, 16'h7FFF, 16'h8004, 16'hFFFF};
  int          plain_latency    = 0;

  task automatic error_expect(input logic [31:0] value, input string what);
    reg_expect(ERROR, 32'hFFFF_FFFF, value, what);
  endtask

  task automatic unmapped_clear();
    reg_wr(ERROR, ERROR_UNMAPPED);
    error_expect(32'h0, "ERROR after clearing UNMAPPED");
  endtask

  // Latency of an access at rest, against which later accesses are judged
  task automatic unmapped_latency();
    logic [31:0] data;
    reg_rd(CONTROL, data);
    plain_latency = last_access_cycles;
  endtask

  task automatic latency_expect(input string what);
    if (last_access_cycles != plain_latency)
      fail($sformatf("%s: reg_ack after %0d cycles, %0d at rest", what, last_access_cycles, plain_latency));
  endtask

  // A template write outside load state is dropped and sets TW_DROPPED
  task automatic leave_load_state();
    reg_wr(CONTROL, 32'h0);
    poll_status(STATUS_LOAD_ACTIVE, 0, "LOAD cleared");
  endtask

  // Reads at both ends of both unmapped ranges, each read back as 0 and
  // followed at once by a read of ERROR
  task automatic run_unmapped_reads();
    logic [31:0] data;
    unmapped_latency();
    foreach (unmapped_ends[i]) begin
      unmapped_clear();
      reg_rd(unmapped_ends[i], data);
      latency_expect($sformatf("read of %h", unmapped_ends[i]));
      if (data !== 32'h0) fail($sformatf("unmapped address %h reads %h", unmapped_ends[i], data));
      error_expect(ERROR_UNMAPPED, $sformatf("ERROR after a read of %h", unmapped_ends[i]));
      error_expect(ERROR_UNMAPPED, $sformatf("ERROR read again after a read of %h", unmapped_ends[i]));
    end
  endtask

  // Writes at both ends of both unmapped ranges, with bit 1 of the data 1 and 0
  task automatic run_unmapped_writes();
    logic [31:0] data;
    unmapped_latency();
    foreach (unmapped_ends[i]) begin
      unmapped_clear();
      reg_wr(unmapped_ends[i], 32'hFFFF_FFFF);
      latency_expect($sformatf("write of %h", unmapped_ends[i]));
      error_expect(ERROR_UNMAPPED, $sformatf("ERROR after a write of FFFFFFFF to %h", unmapped_ends[i]));
      unmapped_clear();
      reg_wr(unmapped_ends[i], 32'h0);
      error_expect(ERROR_UNMAPPED, $sformatf("ERROR after a write of 0 to %h", unmapped_ends[i]));
      reg_rd(unmapped_ends[i], data);
      if (data !== 32'h0) fail($sformatf("unmapped address %h reads %h after a write", unmapped_ends[i], data));
    end
  endtask

  // The mapped neighbours of both ranges and the four registers, each access
  // followed by a read of ERROR, which must hold the value given
  task automatic mapped_accesses(input logic [31:0] value, input string state);
    logic [31:0] data;
    reg_wr(16'h07FF, 32'hFFFF_FFFF);
    error_expect(value, {"ERROR after a template write of 07FF, ", state});
    reg_rd(16'h07FF, data);
    if (data !== 32'h0) fail($sformatf("template address 07FF reads %h", data));
    error_expect(value, {"ERROR after a read of 07FF, ", state});
    reg_rd(16'h0000, data);
    if (data !== 32'h0) fail($sformatf("template address 0000 reads %h", data));
    error_expect(value, {"ERROR after a read of 0000, ", state});
    reg_expect(CONTROL, 32'hFFFF_FFFF, 32'h1, {"CONTROL, ", state});
    error_expect(value, {"ERROR after a read of CONTROL, ", state});
    reg_wr(CONTROL, 32'hFFFF_FFFF);
    error_expect(value, {"ERROR after a write of CONTROL, ", state});
    reg_rd(STATUS, data);
    error_expect(value, {"ERROR after a read of STATUS, ", state});
    reg_wr(STATUS, 32'hFFFF_FFFF);
    error_expect(value, {"ERROR after a write of STATUS, ", state});
    reg_wr(ERROR, 32'h0);
    error_expect(value, {"ERROR after a write of 0 to ERROR, ", state});
    reg_wr(ERROR, 32'hFFFF_FFFD);
    error_expect(value, {"ERROR after a write of FFFFFFFD to ERROR, ", state});
    reg_expect(FRAMING, 32'hFFFF_FFFF, 32'h0, {"FRAMING, ", state});
    error_expect(value, {"ERROR after a read of FRAMING, ", state});
    reg_wr(FRAMING, 32'hFFFF_FFFF);
    error_expect(value, {"ERROR after a write of FRAMING, ", state});
    error_expect(value, {"ERROR read again, ", state});
  endtask

  task automatic run_mapped_flag_clear();
    unmapped_clear();
    mapped_accesses(32'h0, "UNMAPPED clear");

    // unmapped addresses without reg_req are no access
    reg_addr  <= 16'h0800;
    reg_write <= 1'b0;
    reg_idle(4);
    reg_addr  <= 16'hFFFF;
    reg_write <= 1'b1;
    reg_idle(4);
    error_expect(32'h0, "ERROR after unmapped addresses without reg_req");
    reg_wr(ERROR, 32'hFFFF_FFFF);
    error_expect(32'h0, "ERROR after a write of FFFFFFFF with UNMAPPED clear");
  endtask

  task automatic run_mapped_flag_set();
    logic [31:0] data;
    unmapped_clear();
    reg_rd(16'h4000, data);
    error_expect(ERROR_UNMAPPED, "ERROR after a read of 4000");
    mapped_accesses(ERROR_UNMAPPED, "UNMAPPED set");
    reg_wr(ERROR, ERROR_UNMAPPED);
    error_expect(32'h0, "ERROR after clearing UNMAPPED at the end");
  endtask

  // TW_DROPPED alone, with writes of bit 1 that must leave it
  task automatic run_error_bit0_alone();
    unmapped_clear();
    leave_load_state();
    write_template_word(1'b0, 8 * 20);
    error_expect(ERROR_DROPPED, "ERROR after a template write outside load state");
    reg_wr(ERROR, 32'h2);
    error_expect(ERROR_DROPPED, "ERROR after a write of 2 with TW_DROPPED set");
    reg_wr(ERROR, 32'hFFFF_FFFE);
    error_expect(ERROR_DROPPED, "ERROR after a write of FFFFFFFE with TW_DROPPED set");
    reg_wr(ERROR, 32'h1);
    error_expect(32'h0, "ERROR after a write of 1 with TW_DROPPED set");
  endtask

  // Both flags set, each cleared by its own bit while the other stays
  task automatic run_error_bits_apart();
    logic [31:0] data;
    unmapped_clear();
    leave_load_state();
    reg_rd(16'h0800, data);
    write_template_word(1'b0, 8 * 21);
    error_expect(ERROR_DROPPED | ERROR_UNMAPPED, "ERROR with both flags set");
    reg_wr(ERROR, 32'h1);
    error_expect(ERROR_UNMAPPED, "ERROR after a write of 1 with both flags set");
    write_template_word(1'b0, 8 * 22);
    error_expect(ERROR_DROPPED | ERROR_UNMAPPED, "ERROR with both flags set again");
    reg_wr(ERROR, 32'h2);
    error_expect(ERROR_DROPPED, "ERROR after a write of 2 with both flags set");
    reg_wr(16'hFFFF, 32'h0);
    error_expect(ERROR_DROPPED | ERROR_UNMAPPED, "ERROR with both flags set a third time");
    reg_wr(ERROR, 32'h0);
    error_expect(ERROR_DROPPED | ERROR_UNMAPPED, "ERROR after a write of 0 with both flags set");
    reg_wr(ERROR, 32'h3);
    error_expect(32'h0, "ERROR after a write of 3 with both flags set");
  endtask

  // Accesses raised in the cycle after a template write's reg_ack, which the
  // port takes once the transfer has come to rest
  task automatic run_unmapped_after_template();
    logic [31:0] data;
    unmapped_latency();
    unmapped_clear();
    write_template_word(1'b0, 8 * 30);
    reg_rd(16'h0800, data);
    latency_expect("read of 0800 after an applied template write");
    if (data !== 32'h0) fail($sformatf("unmapped address 0800 reads %h after a template write", data));
    error_expect(ERROR_UNMAPPED, "ERROR after an applied template write and a read of 0800");

    unmapped_clear();
    leave_load_state();
    write_template_word(1'b0, 8 * 31);
    reg_wr(16'hFFFF, 32'hFFFF_FFFF);
    latency_expect("write of FFFF after a dropped template write");
    error_expect(ERROR_DROPPED | ERROR_UNMAPPED, "ERROR after a dropped template write and a write of FFFF");

    write_template_word(1'b0, 8 * 32);
    reg_wr(ERROR, ERROR_UNMAPPED);
    error_expect(ERROR_DROPPED, "ERROR after a dropped template write and a write of 2");
  endtask

  // Traffic of unloaded templates, whose events are counted but not scored
  task automatic unmapped_traffic(input int first, input int count);
    longint base = events_checked;
    scores_known = 1'b0;
    reg_wr(CONTROL, 32'h0);
    push_group(G_MIXED, first, count);
    wait (events_checked >= base + 8);
  endtask

  // UNMAPPED across a clk_core reset alone in traffic, and an unmapped write
  // in the first clk_reg cycle after a clk_core reset
  task automatic run_unmapped_core_reset();
    logic [31:0] data;
    ready_mode = READY_RANDOM;
    unmapped_clear();
    reg_rd(16'h7FFF, data);
    error_expect(ERROR_UNMAPPED, "ERROR after a read of 7FFF");
    unmapped_traffic(0, 40);
    fork
      core_reset_now(16);
      begin
        error_expect(ERROR_UNMAPPED, "ERROR in a clk_core reset in traffic");
        error_expect(ERROR_UNMAPPED, "ERROR in a clk_core reset in traffic, read again");
      end
    join
    if (drive_queue.size() == 0) fail("bench: the clk_core reset found no candidate waiting");
    error_expect(ERROR_UNMAPPED, "ERROR after a clk_core reset in traffic");
    drain("traffic after the clk_core reset");
    error_expect(ERROR_UNMAPPED, "ERROR after the traffic");

    unmapped_clear();
    fork
      core_reset(16);
      begin
        @(posedge rst_core_n);
        reg_wr(16'h8004, 32'hFFFF_FFFF);
      end
    join
    error_expect(ERROR_UNMAPPED, "ERROR after a write of 8004 as a clk_core reset ends");
  endtask

  // Both flags cleared by a clk_reg reset alone in traffic, and an unmapped
  // read in the first cycle after a clk_reg reset
  task automatic run_unmapped_reg_reset();
    logic [31:0] data;
    ready_mode = READY_HIGH;
    unmapped_clear();
    unmapped_traffic(0, 40);
    reg_rd(16'hFFFF, data);
    write_template_word(1'b0, 8 * 40);
    error_expect(ERROR_DROPPED | ERROR_UNMAPPED, "ERROR in traffic before a clk_reg reset");
    reg_reset(8);
    if (drive_queue.size() == 0) fail("bench: the clk_reg reset found no candidate waiting");
    error_expect(32'h0, "ERROR after a clk_reg reset in traffic");
    reg_wr(CONTROL, 32'h0);
    drain("traffic after the clk_reg reset");

    reg_rd(16'h0800, data);
    error_expect(ERROR_UNMAPPED, "ERROR after a read of 0800");
    fork
      reg_reset(8);
      begin
        wait (!rst_reg_n);
        reg_rd(16'h7FFF, data);
      end
    join
    if (data !== 32'h0) fail($sformatf("unmapped address 7FFF reads %h after a clk_reg reset", data));
    error_expect(ERROR_UNMAPPED, "ERROR after a read of 7FFF as a clk_reg reset ends");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic run_case(input string name);
    case (name)
      "workload":          run_workload();
      "exact_sweep":       run_exact_sweep();
      "edges":             run_edges();
      "framing":           run_framing();
      "template_writes":   run_template_writes();
      "reset_transfer":    run_reset_transfer();
      "write_edge_reset":  write_edge_sweep(1'b0);
      "write_hold_reset":  write_hold_sweep(1'b0);
      "read_hold_reset":   read_hold_sweep(1'b0);
      "ack_reset_edge":    ack_reset_sweep();
      "reset_traffic":     run_reset_traffic();
      "backpressure":      run_backpressure();
      "mbist":             run_mbist();
      "mbist_fault":       run_mbist_fault();
      "quiet_candidates":  run_quiet_candidates();
      "quiet_events":      run_quiet_events();
      "quiet_end":         run_quiet_end();
      "load_lock":         run_load_lock();
      "bist_core_reset":   run_bist_core_reset();
      "bist_early_reset":  run_bist_early_reset();
      "bist_reg_reset":    run_bist_reg_reset();
      "bist_reload":       run_bist_reload();
      "template_retake":   run_template_retake();
      "bist_flag_reset":   run_bist_flag_reset();
      "template_at_start": run_template_at_start();
      "unmapped_reads":          run_unmapped_reads();
      "unmapped_writes":         run_unmapped_writes();
      "mapped_flag_clear":       run_mapped_flag_clear();
      "mapped_flag_set":         run_mapped_flag_set();
      "error_bit0_alone":        run_error_bit0_alone();
      "error_bits_apart":        run_error_bits_apart();
      "unmapped_after_template": run_unmapped_after_template();
      "unmapped_core_reset":     run_unmapped_core_reset();
      "unmapped_reg_reset":      run_unmapped_reg_reset();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Bench state that a case may leave behind, cleared with both resets at
  // their minimum length
  task automatic window_restart();
    drive_abort     = 1'b1;
    mbist_start     = 1'b0;
    ready_mode      = READY_HIGH;
    evt_ignore      = 1'b0;
    evt_forbidden   = 1'b0;
    frames_mixed_ok = 1'b0;
    scores_known    = 1'b0;
    test_mode       = 1'b0;
    core_cycles(2);
    fork
      core_reset(16);
      reg_reset(8);
    join
  endtask

  // Test bist_window runs the release's BIST test, then every case of the
  // quiet window in order, and names the case in a failure, which ends the
  // run. Each case has a single call, so that Verilator inlines each test
  // once.
  string  window_cases[$] = '{"mbist", "quiet_candidates", "quiet_events", "quiet_end", "load_lock",
                              "bist_core_reset", "bist_early_reset", "bist_reg_reset", "bist_reload",
                              "template_retake", "bist_flag_reset", "template_at_start"};
  bit     window          = 1'b0;
  longint case_start      = 0;

  // Tests unmapped and unmapped_resets run the ERROR.UNMAPPED cases in the
  // same way, and +then=GROUP adds one of the two groups after another test
  string  unmapped_cases[$]       = '{"unmapped_reads", "unmapped_writes", "mapped_flag_clear",
                                      "mapped_flag_set", "error_bit0_alone", "error_bits_apart",
                                      "unmapped_after_template"};
  string  unmapped_reset_cases[$] = '{"unmapped_core_reset", "unmapped_reg_reset"};
  string  run_name                = "";
  string  then_name               = "";

  function automatic void add_group(input string name);
    case (name)
      "unmapped":        window_cases = {window_cases, unmapped_cases};
      "unmapped_resets": window_cases = {window_cases, unmapped_reset_cases};
      default:           window_cases.push_back(name);
    endcase
  endfunction

  longint watchdog_cycles = 3000000;

  initial begin
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles) fail("watchdog: run did not finish");
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("INFO bench LANE_MULTIPLIERS %0d", LANE_MULTIPLIERS);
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

    run_name = test_name;
    if (test_name != "bist_window") begin
      window_cases.delete();
      add_group(test_name);
    end
    if ($value$plusargs("then=%s", then_name)) add_group(then_name);
    window = (window_cases.size() > 1);
    foreach (window_cases[i]) begin
      case_start = cycle;
      if (i > 0) window_restart();
      if (window) test_name = {run_name, " case=", window_cases[i]};
      check_reset_registers();
      run_case(window_cases[i]);
      if (expected.size() != 0) fail($sformatf("%0d events never seen", expected.size()));
      if (window) $display("INFO case %s passed in %0d cycles", window_cases[i], cycle - case_start);
    end
    test_name = run_name;
    $display("INFO %0d events checked, %0d lost to core resets, %0d ignored during BIST, %0d framing errors, %0d cycles",
             events_checked, lost_events, events_ignored, framing_errors, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
