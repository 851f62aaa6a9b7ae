diff -ruN a/tb/evp_tb.sv b/tb/evp_tb.sv
--- a/tb/evp_tb.sv
+++ b/tb/evp_tb.sv
@@ -256,6 +256,7 @@
     logic [63:0] word;
     int          group;
     int          index;
+    bit          known;
   } expect_t;
 
   beat_t   drive_queue[$];
@@ -271,8 +272,17 @@
   expect_t expected[$];
   int      lost_events      = 0;
 
+  // Cleared by a BIST start, set again by a full template load; a candidate
+  // accepted in between is scored against whatever the SRAMs hold
+  bit      scores_known     = 1'b1;
+
+  // The beat sweep's core resets leave good frames of beats taken from other
+  // positions, whose events are not in the cases
+  bit      frames_mixed_ok  = 1'b0;
+
   function automatic void frame_accept(input beat_t b);
     beat_t first;
+    bit    mixed = 1'b0;
     if (frame_discard) begin
       if (b.last) frame_discard = 1'b0;
       return;
@@ -283,8 +293,10 @@
         first = frame[0];
         for (int i = 0; i < 4; i++)
           if (frame[i].group != first.group || frame[i].index != first.index || frame[i].beat != i)
-            fail("bench: a good frame mixes the beats of several candidates");
-        expected.push_back('{case_event(first.group, first.index), first.group, first.index});
+            mixed = 1'b1;
+        if (mixed && !frames_mixed_ok) fail("bench: a good frame mixes the beats of several candidates");
+        expected.push_back('{case_event(first.group, first.index), first.group, first.index,
+                             scores_known && !mixed});
         candidates_taken++;
       end else begin
         framing_errors++;
@@ -343,12 +355,13 @@
   // Event monitor
   // ===========================================================================
 
-  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE} ready_mode_t;
 
   ready_mode_t ready_mode     = READY_HIGH;
   bit          evt_forbidden  = 1'b0;
   longint      events_checked = 0;
   longint      events_ignored = 0;
+  longint      events_unknown = 0;
   longint      event_cycles[$];
   bit          code_x_seen[64];
   bit          code_y_seen[64];
@@ -362,7 +375,8 @@
         if (evt_forbidden) fail($sformatf("event %h while no candidate may be scored", s_evt_data));
         if (expected.size() == 0) fail($sformatf("unexpected event %h", s_evt_data));
         e = expected.pop_front();
-        if (s_evt_data !== e.word)
+        if (!e.known) events_unknown++;
+        else if (s_evt_data !== e.word)
           fail($sformatf("event of case %0d.%0d: expected %h, seen %h (x %0d+%0d/64 y %0d+%0d/64 class %0d residual %0d expected, x %0d+%0d/64 y %0d+%0d/64 class %0d residual %0d seen)",
                          e.group, e.index, e.word, s_evt_data,
                          e.word[17:6], e.word[5:0], e.word[35:24], e.word[23:18], e.word[37:36], e.word[47:38],
@@ -375,9 +389,10 @@
       end
     end
     case (ready_mode)
-      READY_HIGH: evt_ready <= 1'b1;
-      READY_LOW:  evt_ready <= 1'b0;
-      default:    evt_ready <= 1'($urandom);
+      READY_HIGH:   evt_ready <= 1'b1;
+      READY_LOW:    evt_ready <= 1'b0;
+      READY_TOGGLE: evt_ready <= ~evt_ready;
+      default:      evt_ready <= 1'($urandom);
     endcase
   end
 
@@ -525,6 +540,7 @@
     reg_wr(CONTROL, 32'h1);
     poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, "load state");
     for (int a = 0; a < 2048; a++) write_template_word(set_b, a);
+    scores_known = 1'b1;
     if (clear_load) begin
       reg_wr(CONTROL, 32'h0);
       poll_status(STATUS_LOAD_ACTIVE, 0, "LOAD cleared");
@@ -1053,9 +1069,1000 @@
   endtask
 
   // ===========================================================================
+  // Quiet window of a BIST start
+  // ===========================================================================
+
+  // Run edges count from the first clk_core edge after the pin rises, which
+  // is edge 1 of the specification's sequence when the pin rises mid-cycle
+  longint  reg_cycle       = 0;
+  longint  reg_ack_edge    = 0;
+  realtime core_edge_at    = 0.0;
+  realtime reg_rise_at     = 0.0;
+
+  always @(posedge clk_core) core_edge_at = $realtime;
+
+  always @(posedge clk_reg) begin
+    reg_cycle  <= reg_cycle + 1;
+    reg_rise_at = $realtime;
+  end
+
+  // reg_ack is high in the cycle that follows the edge that took the request
+  always @(negedge clk_reg) if (reg_ack) reg_ack_edge = reg_cycle;
+
+  bit     quiet_on         = 1'b0;
+  bit     quiet_streams    = 1'b0;
+  longint quiet_edge3      = 0;
+  longint quiet_reg_r      = 0;
+  longint quiet_edges      = 0;
+  bit     quiet_last_valid = 1'b0;
+  bit     quiet_last_ready = 1'b0;
+
+  always @(negedge rst_core_n) if (!test_mode) quiet_on = 1'b0;
+
+  // From the cycle before edge 3 until the core reset no beat is taken, and
+  // from edge 3 evt_valid rises at no edge
+  always @(negedge clk_core) begin
+    if (checks_on && quiet_on && quiet_streams && rst_core_n && cycle >= quiet_edge3 - 1) begin
+      quiet_edges++;
+      if (cand_ready !== 1'b0)
+        fail($sformatf("cand_ready %b with cand_valid %b after edge %0d of the run, inside the quiet window",
+                       cand_ready, cand_valid, cycle - mbist_rise_cycle));
+      if (cycle >= quiet_edge3 && evt_valid !== 1'b0 && !(quiet_last_valid && !quiet_last_ready))
+        fail($sformatf("evt_valid rose at edge %0d of the run, inside the quiet window",
+                       cycle - mbist_rise_cycle));
+    end
+    quiet_last_valid = (evt_valid === 1'b1);
+    quiet_last_ready = (evt_ready === 1'b1);
+  end
+
+  // Returns just after clk_core edge c
+  task automatic core_until(input longint c);
+    if (cycle >= c) fail($sformatf("bench: clk_core edge %0d has passed", c));
+    while (cycle < c) begin
+      @(posedge clk_core);
+      #0.001;
+    end
+  endtask
+
+  // Returns after clk_reg edge e and before the next one
+  task automatic reg_until(input longint e);
+    if (reg_cycle > e) fail($sformatf("bench: clk_reg edge %0d has passed", e));
+    while (reg_cycle < e) begin
+      @(posedge clk_reg);
+      #0.001;
+    end
+  endtask
+
+  // A register access that the port takes at clk_reg edge e
+  task automatic reg_access_at(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                               input longint e, output logic [31:0] rdata);
+    reg_until(e - 2);
+    reg_access(write, addr, wdata, rdata);
+    if (reg_ack_edge != e)
+      fail($sformatf("bench: access meant for clk_reg edge %0d taken at edge %0d", e, reg_ack_edge));
+  endtask
+
+  task automatic reg_wr_at(input logic [15:0] addr, input logic [31:0] data, input longint e);
+    logic [31:0] unused;
+    reg_access_at(1'b1, addr, data, e, unused);
+  endtask
+
+  // Time of a clk_core edge that is still to come
+  function automatic realtime core_edge_time(input longint c);
+    return core_edge_at + real'(c - cycle) * period_ns;
+  endfunction
+
+  function automatic bit reg_edge_within(input realtime from_time, input realtime to_time);
+    realtime next = reg_rise_at;
+    while (next < from_time) next += 40.0;
+    return next <= to_time;
+  endfunction
+
+  // The pin rises 3.1 ns after clk_core edge c, so edge 3 of the run is
+  // edge c + 3 and edge R of the register side is the second clk_reg edge
+  // after the rise
+  task automatic pin_rise_at(input longint c);
+    if (mbist_start !== 1'b0) fail("bench: the pin is already high");
+    core_until(c);
+    #3.099 mbist_raise();
+    quiet_reg_r = reg_cycle + 2;
+  endtask
+
+  // Only the first run after a core reset opens the window
+  task automatic quiet_start_at(input longint c, input bit streams);
+    pin_rise_at(c);
+    scores_known = 1'b0;
+    if (!quiet_on) begin
+      quiet_on      = 1'b1;
+      quiet_streams = streams;
+      quiet_edge3   = c + 3;
+    end
+  endtask
+
+  function automatic string r_edge(input int offset);
+    if (offset == 0) return "R";
+    return offset > 0 ? $sformatf("R + %0d", offset) : $sformatf("R - %0d", -offset);
+  endfunction
+
+  task automatic expect_load(input bit value, input string what);
+    reg_expect(CONTROL, 32'h1, 32'(value), what);
+  endtask
+
+  // Candidates scored with evt_ready low, so that the first event waits at
+  // the port and the others in the buffer
+  task automatic events_fill(inout int index, input int count);
+    ready_mode = READY_LOW;
+    push_group(G_MIXED, index, count);
+    index += count;
+    while (drive_queue.size() > 0 || current_valid) @(posedge clk_core);
+    poll_status(STATUS_IDLE, STATUS_IDLE, "events buffered");
+    if (evt_valid !== 1'b1) fail("no event offered with scored events waiting and evt_ready low");
+  endtask
+
+  // Pattern of evt_ready whose first edge at 1 is edge e
+  typedef enum int {TAKE_HIGH, TAKE_PULSE, TAKE_TOGGLE} take_pattern_t;
+
+  task automatic ready_from(input take_pattern_t pattern, input longint e);
+    core_until(e - 2);
+    ready_mode = (pattern == TAKE_TOGGLE) ? READY_TOGGLE : READY_HIGH;
+    if (pattern == TAKE_PULSE) begin
+      core_until(e - 1);
+      ready_mode = READY_LOW;
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Candidates around a start
+  // ---------------------------------------------------------------------------
+
+  // Beat k of a candidate of the given length meets edge n of the run. Beats
+  // that meet edges 0 to 2 are transferred; the next one is held through the
+  // window, or withdrawn, and the sender goes on after the core reset.
+  task automatic candidate_point(input int length, input int k, input int n, input bit withdraw,
+                                 inout int index);
+    int     stored;
+    int     sent;
+    longint base;
+    longint push_edge;
+    longint release_edge;
+    string  where;
+
+    stored = k + 3 - n;
+    if (stored < 0) stored = 0;
+    if (stored > length) stored = length;
+    where = $sformatf("beat %0d of %0d at edge %0d", k, length, n);
+    if (withdraw) where = {where, ", withdrawn"};
+
+    core_cycles(12);
+    base      = beats_taken;
+    push_edge = cycle + 8;
+    fork
+      begin
+        core_until(push_edge);
+        for (int b = 0; b < length; b++)
+          push_beat(G_MIXED, index % case_count(G_MIXED), b, b == length - 1);
+      end
+      quiet_start_at(push_edge + 2 + k - n, 1'b1);
+    join
+
+    // before the reset
+    core_until(quiet_edge3 + 40);
+    if (beats_taken - base != stored)
+      fail($sformatf("%s: %0d beats transferred before the window, %0d expected",
+                     where, beats_taken - base, stored));
+    if (withdraw) drive_abort = 1'b1;
+    reg_expect(FRAMING, 32'hFF, 32'(framing_errors), {"FRAMING in the window, ", where});
+    core_until(quiet_edge3 + 200);
+    reg_expect(FRAMING, 32'hFF, 32'(framing_errors), {"FRAMING late in the window, ", where});
+
+    // after it the held beat is beat index 0
+    core_reset_now(16);
+    release_edge = cycle;
+    mbist_start  = 1'b0;
+    sent = withdraw ? stored + 4 : length;
+    if (withdraw) push_candidate(G_MIXED, (index + 1) % case_count(G_MIXED));
+    core_until(release_edge + 9);
+    if (sent > stored && beats_taken - base == stored)
+      fail({where, ": no beat transferred by the ninth edge after the reset"});
+    core_until(release_edge + 30);
+    if (beats_taken - base != sent)
+      fail($sformatf("%s: %0d beats transferred in all, %0d sent", where, beats_taken - base, sent));
+    reg_idle(4);
+    reg_expect(FRAMING, 32'hFF, 32'(framing_errors), {"FRAMING after the reset, ", where});
+    index += 2;
+  endtask
+
+  // LOAD stays 1, so no candidate is ever scored
+  task automatic run_quiet_candidates();
+    int index = 0;
+    int points = 0;
+    int lengths[3] = '{4, 3, 5};
+    evt_forbidden   = 1'b1;
+    frames_mixed_ok = 1'b1;
+    expect_load(1'b1, "LOAD before the sweep");
+    foreach (lengths[i])
+      for (int k = 0; k < lengths[i]; k++)
+        for (int n = 0; n <= 5; n++) begin
+          candidate_point(lengths[i], k, n, 1'b0, index);
+          points++;
+        end
+    for (int k = 0; k < 4; k++) begin
+      candidate_point(4, k, 3, 1'b1, index);
+      candidate_point(4, k, 5, 1'b1, index);
+      points += 2;
+    end
+
+    // the last candidate waits for LOAD
+    core_reset(16);
+    $display("INFO %0d start points, %0d quiet edges checked", points, quiet_edges);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Events around a start
+  // ---------------------------------------------------------------------------
+
+  task automatic run_quiet_events();
+    take_pattern_t patterns[3] = '{TAKE_HIGH, TAKE_PULSE, TAKE_TOGGLE};
+    longint length;
+    longint base;
+    longint take_edge;
+    int     index = 0;
+    int     points = 0;
+
+    load_templates(1'b0, 1'b1);
+
+    // an offered event outlasts a whole run and is taken after its end
+    events_fill(index, 8);
+    quiet_start_at(cycle + 4, 1'b1);
+    base = events_checked;
+    wait_mbist_done(1'b0, length);
+    core_cycles(100);
+    if (evt_valid !== 1'b1) fail("the event offered before the start was withdrawn");
+    ready_from(TAKE_HIGH, cycle + 3);
+    core_cycles(300);
+    if (events_checked != base + 1)
+      fail($sformatf("%0d events taken after a start with one offered", events_checked - base));
+    core_reset(16);
+    mbist_start = 1'b0;
+
+    // the first edge with evt_ready at 1 swept over edges 0 to 5; the
+    // templates are not reloaded, so later events are counted, not compared
+    foreach (patterns[p])
+      for (int n = 0; n <= 5; n++) begin
+        reg_idle(2);
+        reg_wr(CONTROL, 32'h0);
+        expect_load(1'b0, "LOAD cleared after the core reset");
+        events_fill(index, 6);
+        take_edge = cycle + 10;
+        fork
+          ready_from(patterns[p], take_edge);
+          quiet_start_at(take_edge - n, 1'b1);
+        join
+        core_until(quiet_edge3 + 150);
+        core_reset_now(16);
+        mbist_start = 1'b0;
+        points++;
+      end
+    $display("INFO %0d start points, %0d events taken, %0d of them scored after BIST, %0d quiet edges checked",
+             points, events_checked, events_unknown, quiet_edges);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // End of a run
+  // ---------------------------------------------------------------------------
+
+  // Events buffered and a candidate offered through a whole run and a second
+  // run in the same window; evt_ready rises in the run
+  task automatic run_quiet_end();
+    longint length;
+    longint base;
+    longint rise;
+    int     index = 0;
+
+    load_templates(1'b0, 1'b1);
+    events_fill(index, 12);
+    quiet_start_at(cycle + 4, 1'b1);
+    rise = mbist_rise_cycle;
+    base = events_checked;
+    core_until(quiet_edge3);
+    push_candidate(G_MIXED, index);
+    index++;
+    core_until(rise + 400);
+    ready_mode = READY_HIGH;
+
+    // the event SRAM wrappers read again from edge 10,264
+    for (int e = 10263; e <= 10268; e++) begin
+      core_until(rise + e);
+      @(negedge clk_core);
+      if (evt_valid !== 1'b0 || cand_ready !== 1'b0)
+        fail($sformatf("after edge %0d of the run: evt_valid %b, cand_ready %b", e, evt_valid, cand_ready));
+      if (mbist_done !== (e >= 10267))
+        fail($sformatf("mbist_done %b after edge %0d of the run", mbist_done, e));
+    end
+    wait_mbist_done(1'b0, length);
+    if (events_checked != base + 1)
+      fail($sformatf("%0d events taken in the run, only the offered one may be", events_checked - base));
+    core_cycles(500);
+
+    // a second run keeps the window
+    mbist_start = 1'b0;
+    reg_idle(4);
+    quiet_start_at(cycle + 2, 1'b1);
+    core_until(mbist_rise_cycle + 3);
+    @(negedge clk_core);
+    if (mbist_done !== 1'b0) fail("mbist_done not cleared at edge 3 of a second run");
+    wait_mbist_done(1'b0, length);
+    core_cycles(200);
+    if (events_checked != base + 1) fail("event taken after the second run");
+
+    // both streams resume after the reset
+    base = beats_taken;
+    core_reset(16);
+    mbist_start = 1'b0;
+    core_cycles(20);
+    if (beats_taken - base != 4)
+      fail($sformatf("%0d beats of the held candidate taken after the reset", beats_taken - base));
+    reg_idle(2);
+    expect_load(1'b1, "LOAD after the core reset");
+    base = events_checked;
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, "LOAD cleared after the core reset");
+    drain("after the window");
+    if (events_checked != base + 1) fail("no event for the candidate held through the window");
+    $display("INFO %0d quiet edges checked", quiet_edges);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // LOAD lock
+  // ---------------------------------------------------------------------------
+
+  // A whole run: writes of LOAD = 0 acknowledged and without effect, template
+  // writes dropped and flagged, also after the run's end; then the pin
+  // phase swept against clk_reg with a write of 0 at and after edge R + 1;
+  // then a write of 0 swept over the clk_reg edges after rst_core_n falls
+  task automatic run_load_lock();
+    longint length;
+    longint rise;
+    longint fall_edge;
+    longint take;
+    logic [31:0] data;
+    int     points = 0;
+
+    evt_forbidden = 1'b1;
+
+    // whole run
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, "LOAD cleared before the run");
+    quiet_start_at(cycle + 4, 1'b0);
+    rise = mbist_rise_cycle;
+    core_until(rise + 2000);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b1, "LOAD after a write of 0 in the run");
+    write_template_word(1'b0, 100);
+    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after a template write in the run");
+    reg_wr(ERROR, 32'h1);
+    reg_expect(ERROR, 32'h1, 32'h0, "ERROR cleared in the run");
+    wait_mbist_done(1'b0, length);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b1, "LOAD after a write of 0 after the run's end");
+    write_template_word(1'b0, 101);
+    reg_expect(ERROR, 32'h1, 32'h1, "ERROR after a template write after the run's end");
+    reg_wr(ERROR, 32'h1);
+    poll_status(STATUS_MBIST_DONE | STATUS_LOAD_ACTIVE, STATUS_MBIST_DONE | STATUS_LOAD_ACTIVE,
+                "STATUS after the run");
+    core_cycles(200);
+    expect_load(1'b1, "LOAD late after the run's end");
+    mbist_start = 1'b0;
+    reg_idle(4);
+    core_reset(16);
+    reg_idle(2);
+    expect_load(1'b1, "LOAD after the core reset");
+    write_template_word(1'b0, 102);
+    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after a template write after the core reset");
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, "LOAD cleared after the core reset");
+    poll_status(STATUS_LOAD_ACTIVE, 0, "LOAD cleared after the core reset");
+
+    // a read at edge R + 2, or a write of 0 at edge R + 1 + j; a candidate
+    // may wait complete in the input stage, and a write that lands before
+    // R + 1 must not let the dispatcher take it
+    for (int phase = 0; phase < 5; phase++)
+      for (int j = -2; j <= 3; j++)
+        for (int held = 0; held < 2; held++) begin
+          if (held) begin
+            reg_wr(CONTROL, 32'h1);
+            push_candidate(G_MIXED, points % case_count(G_MIXED));
+            while (drive_queue.size() > 0 || current_valid) @(posedge clk_core);
+          end else begin
+            reg_wr(CONTROL, 32'h0);
+            expect_load(1'b0, "LOAD cleared before the start");
+          end
+          reg_idle(1);
+          core_cycles(phase);
+          #0.001;
+          quiet_start_at(cycle + 2, 1'b0);
+          if (j == -2) begin
+            reg_access_at(1'b0, CONTROL, 32'h0, quiet_reg_r + 2, data);
+            if (data[0] !== 1'b1) fail($sformatf("LOAD %b read at clk_reg edge R + 2", data[0]));
+          end else begin
+            take = quiet_reg_r + 1 + j;
+            reg_wr_at(CONTROL, 32'h0, take);
+            if (take < quiet_reg_r + 1) reg_idle(2);
+            expect_load(1'b1, {"LOAD after a write of 0 at clk_reg edge ", r_edge(1 + j)});
+          end
+          core_cycles(40);
+          reg_expect(STATUS, STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE,
+                     $sformatf("STATUS at point %0d of the edge R sweep", j));
+          core_until(mbist_rise_cycle + 150);
+          core_reset_now(16);
+          mbist_start = 1'b0;
+          reg_idle(2);
+          expect_load(1'b1, "LOAD after a core reset early in the run");
+          points++;
+        end
+
+    // a write of 0 taken at the j-th clk_reg edge after rst_core_n falls:
+    // refused up to the second edge, taken from the fourth
+    for (int j = 1; j <= 6; j++)
+      for (int pin = 0; pin < 2; pin++) begin
+        reg_wr(CONTROL, 32'h0);
+        expect_load(1'b0, "LOAD cleared before the start");
+        quiet_start_at(cycle + 4, 1'b0);
+        rise = mbist_rise_cycle;
+        core_until(rise + 40);
+        if (!pin) mbist_start = 1'b0;
+        reg_wr(CONTROL, 32'h0);
+        expect_load(1'b1, "LOAD after a write of 0 in the run");
+        core_until(rise + 250);
+        fall_edge = reg_cycle + 3;
+        fork
+          begin
+            reg_until(fall_edge);
+            @(posedge clk_core);
+            core_reset_now(16);
+          end
+          reg_wr_at(CONTROL, 32'h0, fall_edge + j);
+        join
+        reg_idle(1);
+        reg_rd(CONTROL, data);
+        if (j <= 2 && data[0] !== 1'b1)
+          fail($sformatf("LOAD %b after a write of 0 at clk_reg edge %0d after rst_core_n fell, pin %0d",
+                         data[0], j, pin));
+        if (j >= 4 && data[0] !== 1'b0)
+          fail($sformatf("LOAD %b after a write of 0 at clk_reg edge %0d after rst_core_n fell, pin %0d",
+                         data[0], j, pin));
+        if (data[0] === 1'b1) begin
+          reg_wr(CONTROL, 32'h0);
+          expect_load(1'b0, "LOAD cleared after the core reset");
+        end
+        mbist_start = 1'b0;
+        reg_idle(2);
+        points++;
+      end
+    $display("INFO %0d lock points", points);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core reset in a run
+  // ---------------------------------------------------------------------------
+
+  // A reset that falls before the quiet flag can reach clk_reg leaves the
+  // lock to the copy of the start, so the early points pick a pin phase with
+  // no clk_reg edge between edge 3 and the reset
+  task automatic core_reset_point(input longint k);
+    longint c;
+    longint base;
+    longint release_edge;
+    bit     early;
+    string  where;
+
+    where = $sformatf("core reset at edge %0d", k);
+    early = (k < 10);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, "LOAD cleared before the start");
+    c = cycle + 3;
+    while (early && reg_edge_within(core_edge_time(c + 3), core_edge_time(c + k) + 1.5)) c++;
+    quiet_start_at(c, 1'b1);
+
+    // three beats without cand_last, offered from edge 3, so that nothing is
+    // dispatched once LOAD is cleared
+    core_until(quiet_edge3 - 1);
+    base = beats_taken;
+    for (int b = 0; b < 3; b++) push_beat(G_MIXED, 0, b, 1'b0);
+
+    // late in the run: lock and template writes
+    if (k > 1000) begin
+      reg_wr(CONTROL, 32'h0);
+      expect_load(1'b1, {"LOAD after a write of 0 before the ", where});
+      write_template_word(1'b0, 200);
+      reg_expect(ERROR, 32'h1, 32'h1, {"ERROR after a template write before the ", where});
+      reg_wr(ERROR, 32'h1);
+    end
+
+    // the write of 0 at R + 2 falls inside the early resets
+    if (early) begin
+      fork
+        begin
+          core_until(mbist_rise_cycle + k);
+          core_reset_now(16);
+        end
+        reg_wr_at(CONTROL, 32'h0, quiet_reg_r + 2);
+      join
+    end else begin
+      core_until(mbist_rise_cycle + k);
+      core_reset_now(16);
+    end
+    release_edge = cycle;
+    core_cycles(2);
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail({"BIST outputs not cleared by a ", where});
+    core_until(release_edge + 20);
+    if (beats_taken - base != 3)
+      fail($sformatf("%s: %0d of 3 held beats taken after it", where, beats_taken - base));
+    reg_idle(2);
+    expect_load(1'b1, {"LOAD after a ", where});
+    write_template_word(1'b0, 201);
+    reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after a template write following a ", where});
+    if (early) begin
+      mbist_start = 1'b0;
+      reg_idle(4);
+    end
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, {"LOAD cleared after a ", where});
+    mbist_start = 1'b0;
+
+    // drops the three beats
+    core_reset(16);
+  endtask
+
+  task automatic run_bist_core_reset();
+    longint offsets[5] = '{3, 4, 40, 5000, 10266};
+    evt_forbidden = 1'b1;
+    foreach (offsets[i]) core_reset_point(offsets[i]);
+    $display("INFO %0d core reset points, %0d quiet edges checked", $size(offsets), quiet_edges);
+  endtask
+
+  // A start that no quiet flag follows locks LOAD at clk_reg edges R + 1 and
+  // R + 2 only. Either the core reset falls at edge n of the run, before any
+  // clk_reg edge has sampled the flag, or the pin rises after edge n of a
+  // core reset and starts no run (n = 19 puts the rise in the cycle before
+  // the first edge that samples the pin). A write of 0 taken at edge R + j
+  // is refused up to R + 2 and takes effect from R + 3, whatever the pin does.
+  // With late set, edge R - 1 follows the reset, so that R + 2 is the fourth
+  // clk_reg edge after rst_core_n falls.
+  task automatic early_lock_point(input bit pin_in_reset, input bit late, input longint n, input int j);
+    longint rise_edge;
+    longint reset_edge;
+    string  where;
+
+    if (!pin_in_reset) where = $sformatf("core reset at edge %0d, edge R - 1 %s it", n, late ? "after" : "before");
+    else if (n <= 16) where = $sformatf("pin rising after edge %0d of a core reset", n);
+    else where = $sformatf("pin rising after edge %0d after a core reset", n - 16);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, {"LOAD cleared before the pin rises, ", where});
+
+    if (pin_in_reset) begin
+      reset_edge = cycle + 2;
+      rise_edge  = reset_edge + n;
+    end else begin
+      rise_edge = cycle + 3;
+      while (reg_edge_within(core_edge_time(rise_edge + 3), core_edge_time(rise_edge + n) + 1.5) ||
+             reg_edge_within(core_edge_time(rise_edge) + 3.2, core_edge_time(rise_edge + 3)) == late)
+        rise_edge++;
+      reset_edge = rise_edge + n;
+    end
+    fork
+      begin
+        core_until(reset_edge);
+        core_reset_now(16);
+      end
+      begin
+        if (pin_in_reset) pin_rise_at(rise_edge);
+        else quiet_start_at(rise_edge, 1'b0);
+        reg_wr_at(CONTROL, 32'h0, quiet_reg_r + j);
+        reg_idle(1);
+        expect_load(j <= 2, {"LOAD after a write of 0 at clk_reg edge ", r_edge(j), ", ", where});
+        if (j <= 2) begin
+          reg_wr(CONTROL, 32'h0);
+          expect_load(1'b0, {"LOAD after a later write of 0 with the pin high, ", where});
+        end
+      end
+    join
+
+    // no run after a rise in reset, so the input stays ready and writes apply
+    if (pin_in_reset) begin
+      expect_no_run(where);
+      reg_wr(CONTROL, 32'h1);
+      poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state, ", where});
+      write_template_word(1'b0, 400 + j);
+      reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after a template write, ", where});
+    end
+    mbist_start = 1'b0;
+    reg_idle(4);
+  endtask
+
+  task automatic run_bist_early_reset();
+    int points = 0;
+    int starts[5] = '{3, 4, 1, 15, 19};
+    evt_forbidden = 1'b1;
+    foreach (starts[i])
+      for (int late = 0; late <= int'(i < 2); late++)
+        for (int j = 1; j <= 3; j++) begin
+          early_lock_point(i >= 2, late != 0, starts[i], j);
+          points++;
+        end
+    $display("INFO %0d lock points", points);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // clk_reg reset in a window
+  // ---------------------------------------------------------------------------
+
+  task automatic reg_reset_point(input string where);
+    reg_reset(8);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b1, {"LOAD after a write of 0 in the first access after a ", where});
+    reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after a ", where});
+    write_template_word(1'b0, 300);
+    reg_expect(ERROR, 32'h1, 32'h1, {"ERROR after a template write following a ", where});
+    reg_wr(ERROR, 32'h1);
+    reg_idle(10);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b1, {"LOAD after a later write of 0 following a ", where});
+  endtask
+
+  task automatic reg_reset_end(input string where);
+    mbist_start = 1'b0;
+    reg_idle(4);
+    core_reset(16);
+    reg_idle(2);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, {"LOAD cleared after the core reset that follows a ", where});
+  endtask
+
+  // clk_reg resets from edge R on, in the run and after its end
+  task automatic run_bist_reg_reset();
+    longint length;
+    string  where;
+
+    for (int j = 0; j <= 2; j++) begin
+      where = {"clk_reg reset at clk_reg edge ", r_edge(j)};
+      reg_wr(CONTROL, 32'h0);
+      expect_load(1'b0, "LOAD cleared before the start");
+      quiet_start_at(cycle + 4, 1'b0);
+      reg_until(quiet_reg_r + j - 1);
+      reg_reset_point(where);
+      reg_reset_end(where);
+    end
+
+    where = "clk_reg reset in the run, pin low";
+    reg_wr(CONTROL, 32'h0);
+    quiet_start_at(cycle + 4, 1'b0);
+    core_until(mbist_rise_cycle + 100);
+    mbist_start = 1'b0;
+    core_until(mbist_rise_cycle + 3000);
+    reg_reset_point(where);
+    reg_reset_end(where);
+
+    where = "clk_reg reset after the run's end, pin high";
+    reg_wr(CONTROL, 32'h0);
+    quiet_start_at(cycle + 4, 1'b0);
+    wait_mbist_done(1'b0, length);
+    reg_reset_point(where);
+    reg_reset_end(where);
+
+    // outside a window the first access after a clk_reg reset clears LOAD
+    reg_reset(8);
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, "LOAD after a write of 0 in the first access after a clk_reg reset outside a window");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Reload after BIST
+  // ---------------------------------------------------------------------------
+
+  // The host sequence after a run: core reset, full reload, LOAD cleared
+  task automatic run_bist_reload();
+    longint length;
+    load_templates(1'b0, 1'b1);
+    ready_mode = READY_HIGH;
+    push_group(G_MIXED, 0, 16);
+    drain("before BIST");
+    core_cycles(10);
+    mbist_raise_aligned();
+    wait_mbist_done(1'b0, length);
+    mbist_start = 1'b0;
+    reg_idle(4);
+    core_reset(16);
+    load_templates(1'b1, 1'b1);
+    reg_expect(ERROR, 32'h1, 32'h0, "ERROR after the reload");
+    ready_mode = READY_RANDOM;
+    push_group(G_RELOAD, 0, case_count(G_RELOAD));
+    drain("set B after BIST");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Template writes around the window
+  // ---------------------------------------------------------------------------
+
+  // Time of clk_reg edge e
+  function automatic realtime reg_edge_at(input longint e);
+    return reg_rise_at + real'(e - reg_cycle) * 40.0;
+  endfunction
+
+  function automatic realtime reg_edge_after(input realtime t);
+    realtime next = reg_rise_at;
+    while (next <= t) next += 40.0;
+    return next;
+  endfunction
+
+  function automatic longint core_edge_after(input realtime t);
+    longint c = cycle + 1;
+    while (core_edge_time(c) <= t) c++;
+    return c;
+  endfunction
+
+  // The core side takes a template write at the third clk_core edge after
+  // the clk_reg edge that takes the request: two synchronizer stages, then
+  // the acknowledge. The pin is placed so that this is edge n of the run. A
+  // write taken at edge 1, 2 or 3 is applied, because the crossing decides
+  // on the quiet flag as it stands before the edge, and one taken from edge
+  // 4 on is dropped and flagged. LOAD stays 1 and the block idle throughout.
+  task automatic template_start_point(input int n, input int addr, inout int misses, inout string seen);
+    longint      take_reg;
+    longint      take_core;
+    realtime     lag;
+    logic [31:0] data;
+
+    take_reg  = reg_cycle + 4;
+    take_core = core_edge_after(reg_edge_at(take_reg)) + 2;
+    lag       = core_edge_time(take_core - 2) - reg_edge_at(take_reg);
+    fork
+      quiet_start_at(take_core - n, 1'b0);
+      begin
+        reg_until(take_reg - 2);
+        write_template_word(1'b1, addr);
+      end
+    join
+    reg_rd(ERROR, data);
+    $display("INFO template write taken at edge %0d of the run, first clk_core edge %0.2f ns after clk_reg: %s",
+             n, lag, data[0] ? "dropped" : "applied");
+    if (data[0] !== 1'(n >= 4)) begin
+      seen = {seen, (misses > 0) ? ", " : "", $sformatf("edge %0d %s", n, data[0] ? "dropped" : "applied")};
+      misses++;
+    end
+
+    reg_wr(ERROR, 32'h1);
+    core_reset(16);
+    mbist_start = 1'b0;
+    reg_idle(4);
+  endtask
+
+  // Every miss is collected first, so that the record shows each point
+  task automatic run_template_at_start();
+    string seen   = "";
+    int    misses = 0;
+    int    points = 0;
+    evt_forbidden = 1'b1;
+    expect_load(1'b1, "LOAD before the template write sweep");
+    for (int round = 0; round < 4; round++)
+      for (int n = 1; n <= 5; n++) begin
+        template_start_point(n, 8 * points + round, misses, seen);
+        points++;
+      end
+    if (misses > 0)
+      fail($sformatf("template writes taken around the start: %0d of %0d points with the wrong outcome (%s)",
+                     misses, points, seen));
+    $display("INFO %0d template write points", points);
+  endtask
+
+  // The register side takes a template write at clk_reg edge E in the
+  // window, and the closing core reset falls k clk_core edges after E. Up
+  // to the fourth edge the acknowledge cannot have reached the register
+  // side, so the write is taken again after the reset and applied, and
+  // reg_ack carries that outcome. From the sixth edge the register side has
+  // captured the acknowledge, and the write ends dropped and flagged.
+  task automatic retake_point(input bit run_ends, input int k, input int addr, input bit score);
+    longint      length;
+    longint      take_reg;
+    longint      reset_edge;
+    logic [31:0] data;
+    string       where;
+
+    where = $sformatf("template write pending at a core reset %0d clk_core edges after clk_reg took it, %s",
+                      k, run_ends ? "after the run's end" : "in the run");
+    quiet_start_at(cycle + 4, 1'b1);
+    if (run_ends) wait_mbist_done(1'b0, length);
+    else core_until(mbist_rise_cycle + 300);
+
+    take_reg   = reg_cycle + 3;
+    reset_edge = core_edge_after(reg_edge_at(take_reg)) + k - 1;
+    if ((core_edge_time(reset_edge) + 1.5 < reg_edge_at(take_reg + 1)) != (k <= 4))
+      fail({"bench: the reset misses its place, ", where});
+    fork
+      begin
+        core_until(reset_edge);
+        core_reset_now(16);
+      end
+      begin
+        reg_until(take_reg - 2);
+        write_template_word(1'b1, addr);
+      end
+    join
+    reg_rd(ERROR, data);
+    if (data[0] !== 1'(k > 4)) fail($sformatf("%s: ERROR.TW_DROPPED %b after its reg_ack", where, data[0]));
+    reg_wr(ERROR, 32'h1);
+    mbist_start = 1'b0;
+    reg_idle(4);
+    expect_load(1'b1, {"LOAD after the closing reset, ", where});
+    if (score) retake_score(addr, where);
+  endtask
+
+  // Every other half-word loaded, set B where the reset sweep writes it, and
+  // the sweep candidates scored in four rounds, so that the half-word taken
+  // again is checked in every lane
+  task automatic retake_score(input int addr, input string where);
+    bit swept[2048];
+    for (int i = 0; i < int'(sweep_list[0]); i++) swept[sweep_list[1 + i]] = 1'b1;
+    if (!swept[addr]) fail("bench: the scored half-word is not in the sweep list");
+    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state, ", where});
+    for (int a = 0; a < 2048; a++)
+      if (a != addr) write_template_word(swept[a], a);
+    reg_expect(ERROR, 32'h1, 32'h0, {"ERROR after the reload, ", where});
+    scores_known  = 1'b1;
+    evt_forbidden = 1'b0;
+    reg_wr(CONTROL, 32'h0);
+    ready_mode = READY_HIGH;
+    push_group(G_SWEEP, 0, 4 * case_count(G_SWEEP));
+    drain({"sweep candidates, ", where});
+    evt_forbidden = 1'b1;
+    reg_wr(CONTROL, 32'h1);
+    poll_status(STATUS_IDLE | STATUS_LOAD_ACTIVE, STATUS_IDLE | STATUS_LOAD_ACTIVE, {"load state again, ", where});
+  endtask
+
+  // The scored half-words are the sweep's first two, which change some sweep
+  // event whatever value a whole run leaves in them
+  task automatic run_template_retake();
+    int steps[5] = '{1, 2, 3, 4, 6};
+    int points = 0;
+    evt_forbidden = 1'b1;
+    foreach (steps[i]) begin
+      retake_point(1'b0, steps[i], 600 + i, 1'b0);
+      retake_point(1'b1, steps[i], (steps[i] == 1) ? int'(sweep_list[1]) :
+                                   (steps[i] == 4) ? int'(sweep_list[2]) : 700 + i,
+                   steps[i] == 1 || steps[i] == 4);
+      points += 2;
+    end
+    $display("INFO %0d closing reset points, %0d events checked, %0d quiet edges checked",
+             points, events_checked, quiet_edges);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core reset inside the quiet flag's synchronizer
+  // ---------------------------------------------------------------------------
+
+  // The first clk_reg edge after edge 3, F, takes the quiet flag into the
+  // first stage of its synchronizer, and the core reset falls in the first
+  // clk_core cycle after F, before the second stage takes it. F is edge
+  // R - 1 when no clk_reg edge falls between the pin's rise and edge 3, and
+  // edge R otherwise. The synchronized flag falls at F + 2, and the start's
+  // copy holds the lock at R + 2, so a write of 0 at R + 1 or R + 2 is
+  // refused and one from R + 3 on takes effect, for either F.
+  task automatic flag_reset_point(input bit early_flag, input int j);
+    longint      rise_edge;
+    longint      reset_edge;
+    realtime     rise;
+    realtime     edge3;
+    realtime     flag_at;
+    logic [31:0] data;
+    string       where;
+
+    where = $sformatf("core reset after the flag's first stage took it at clk_reg edge %s, write of 0 at %s",
+                      r_edge(early_flag ? -1 : 0), r_edge(j));
+    reg_wr(CONTROL, 32'h0);
+    expect_load(1'b0, {"LOAD cleared before the pin rises, ", where});
+
+    rise_edge = cycle + 3;
+    forever begin
+      rise    = core_edge_time(rise_edge) + 3.1;
+      edge3   = core_edge_time(rise_edge + 3);
+      flag_at = reg_edge_after(rise);
+      if (early_flag && flag_at > edge3 + 1.0) break;
+      if (!early_flag && flag_at > rise + 0.5 && flag_at < edge3 - 1.0) begin
+        flag_at += 40.0;
+        break;
+      end
+      rise_edge++;
+    end
+    reset_edge = core_edge_after(flag_at + 0.5);
+
+    fork
+      begin
+        core_until(reset_edge);
+        core_reset_now(16);
+      end
+      begin
+        quiet_start_at(rise_edge, 1'b0);
+        reg_wr_at(CONTROL, 32'h0, quiet_reg_r + j);
+        reg_idle(1);
+        reg_rd(CONTROL, data);
+        if (data[0] !== 1'(j <= 2)) fail($sformatf("%s: LOAD %b", where, data[0]));
+      end
+    join
+    mbist_start = 1'b0;
+    reg_idle(4);
+  endtask
+
+  task automatic run_bist_flag_reset();
+    int points = 0;
+    evt_forbidden = 1'b1;
+    for (int round = 0; round < 2; round++)
+      for (int early_flag = 0; early_flag < 2; early_flag++)
+        for (int j = 1; j <= 5; j++) begin
+          flag_reset_point(early_flag != 0, j);
+          points++;
+        end
+    $display("INFO %0d lock points", points);
+  endtask
+
+  // ===========================================================================
   // Sequence
   // ===========================================================================
 
+  task automatic run_case(input string name);
+    case (name)
+      "workload":          run_workload();
+      "exact_sweep":       run_exact_sweep();
+      "edges":             run_edges();
+      "framing":           run_framing();
+      "template_writes":   run_template_writes();
+      "reset_transfer":    run_reset_transfer();
+      "reset_traffic":     run_reset_traffic();
+      "backpressure":      run_backpressure();
+      "mbist":             run_mbist();
+      "mbist_fault":       run_mbist_fault();
+      "quiet_candidates":  run_quiet_candidates();
+      "quiet_events":      run_quiet_events();
+      "quiet_end":         run_quiet_end();
+      "load_lock":         run_load_lock();
+      "bist_core_reset":   run_bist_core_reset();
+      "bist_early_reset":  run_bist_early_reset();
+      "bist_reg_reset":    run_bist_reg_reset();
+      "bist_reload":       run_bist_reload();
+      "template_retake":   run_template_retake();
+      "bist_flag_reset":   run_bist_flag_reset();
+      "template_at_start": run_template_at_start();
+      default:             fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Bench state that a case may leave behind, cleared with both resets at
+  // their minimum length
+  task automatic window_restart();
+    drive_abort     = 1'b1;
+    mbist_start     = 1'b0;
+    ready_mode      = READY_HIGH;
+    evt_ignore      = 1'b0;
+    evt_forbidden   = 1'b0;
+    frames_mixed_ok = 1'b0;
+    scores_known    = 1'b0;
+    test_mode       = 1'b0;
+    core_cycles(2);
+    fork
+      core_reset(16);
+      reg_reset(8);
+    join
+  endtask
+
+  // Test bist_window runs the release's BIST test, then every case of the
+  // quiet window in order, and names the case in a failure, which ends the
+  // run. Each case has a single call, so that Verilator inlines each test
+  // once.
+  string  window_cases[$] = '{"mbist", "quiet_candidates", "quiet_events", "quiet_end", "load_lock",
+                              "bist_core_reset", "bist_early_reset", "bist_reg_reset", "bist_reload",
+                              "template_retake", "bist_flag_reset", "template_at_start"};
+  bit     window          = 1'b0;
+  longint case_start      = 0;
+
   longint watchdog_cycles = 3000000;
 
   initial begin
@@ -1097,23 +2104,19 @@
         #3 rst_reg_n = 1'b1;
       end
     join
-    check_reset_registers();
-
-    case (test_name)
-      "workload":       run_workload();
-      "exact_sweep":    run_exact_sweep();
-      "edges":          run_edges();
-      "framing":        run_framing();
-      "template_writes": run_template_writes();
-      "reset_transfer": run_reset_transfer();
-      "reset_traffic":  run_reset_traffic();
-      "backpressure":   run_backpressure();
-      "mbist":          run_mbist();
-      "mbist_fault":    run_mbist_fault();
-      default:          fail($sformatf("unknown test %s", test_name));
-    endcase
 
-    if (expected.size() != 0) fail($sformatf("%0d events never seen", expected.size()));
+    window = (test_name == "bist_window");
+    if (!window) window_cases = '{test_name};
+    foreach (window_cases[i]) begin
+      case_start = cycle;
+      if (i > 0) window_restart();
+      if (window) test_name = {"bist_window case=", window_cases[i]};
+      check_reset_registers();
+      run_case(window_cases[i]);
+      if (expected.size() != 0) fail($sformatf("%0d events never seen", expected.size()));
+      if (window) $display("INFO case %s passed in %0d cycles", window_cases[i], cycle - case_start);
+    end
+    if (window) test_name = "bist_window";
     $display("INFO %0d events checked, %0d lost to core resets, %0d ignored during BIST, %0d framing errors, %0d cycles",
              events_checked, lost_events, events_ignored, framing_errors, cycle);
     $display("BENCH PASS");
