diff -ruN a/rtl/top/evp_event_buffer.sv b/rtl/top/evp_event_buffer.sv
--- a/rtl/top/evp_event_buffer.sv
+++ b/rtl/top/evp_event_buffer.sv
@@ -15,6 +15,7 @@
   output logic        evt_valid,
   output logic [63:0] evt_data,
   input  logic        evt_ready,
+  input  logic        streams_stop,
 
   input  logic        mbist_enable,
   input  logic [8:0]  mbist_addr,
@@ -99,12 +100,17 @@
   // reaches the memory enables
   logic        prefetch_clk;
   logic [63:0] evt_data_q;
+  logic        offer_blocked;
+
+  // After a BIST start an empty prefetch register offers nothing more, while
+  // an event already offered waits to be taken
+  assign offer_blocked = streams_stop & ~evt_valid_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       evt_valid_q <= 1'b0;
     end else begin
-      evt_valid_q <= read_pending_q | (evt_valid_q & ~evt_ready);
+      evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) & ~offer_blocked;
     end
   end
 
diff -ruN a/rtl/top/evp_input_stage.sv b/rtl/top/evp_input_stage.sv
--- a/rtl/top/evp_input_stage.sv
+++ b/rtl/top/evp_input_stage.sv
@@ -12,6 +12,7 @@
   input  logic         cand_last,
   input  logic [63:0]  cand_data,
   output logic         cand_ready,
+  input  logic         streams_stop,
 
   output logic         beat_valid,
   output logic [1:0]   beat_index,
@@ -30,6 +31,7 @@
   // ---------------------------------------------------------------------------
 
   logic       ready_q;
+  logic       ready;
   logic [1:0] beat_count_q;
   logic       discarding_q;
   logic       full_q;
@@ -42,7 +44,10 @@
   logic discard_end;
   logic full_next;
 
-  assign accept      = cand_valid & ready_q;
+  // A BIST start hides the ready register from the port and from the
+  // framing logic alike, so that a held beat is neither taken nor counted.
+  assign ready       = ready_q & ~streams_stop;
+  assign accept      = cand_valid & ready;
   assign store       = accept & ~discarding_q;
   assign good_last   = store & cand_last & (beat_count_q == 2'd3);
   assign short_last  = store & cand_last & (beat_count_q != 2'd3);
@@ -84,7 +89,7 @@
     end
   end
 
-  assign cand_ready = ready_q;
+  assign cand_ready = ready;
 
   // ---------------------------------------------------------------------------
   // Assembly slices
diff -ruN a/rtl/top/evp_mbist.sv b/rtl/top/evp_mbist.sv
--- a/rtl/top/evp_mbist.sv
+++ b/rtl/top/evp_mbist.sv
@@ -12,6 +12,8 @@
   output logic       mbist_done,
   output logic       mbist_fail,
   output logic       bist_active,
+  output logic       streams_stop,
+  output logic       streams_quiet,
 
   output logic       mbist_enable,
   output logic [8:0] mbist_addr,
@@ -225,6 +227,25 @@
   assign bist_active      = (state_q != IDLE);
 
   // ---------------------------------------------------------------------------
+  // Quiet window
+  // ---------------------------------------------------------------------------
+
+  // Set by every start and cleared only by the core reset. The stop takes
+  // begin_run as well, so that it already holds at the run's first edge.
+  logic quiet_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quiet_q <= 1'b0;
+    end else if (begin_run) begin
+      quiet_q <= 1'b1;
+    end
+  end
+
+  assign streams_stop  = begin_run | quiet_q;
+  assign streams_quiet = quiet_q;
+
+  // ---------------------------------------------------------------------------
   // Result
   // ---------------------------------------------------------------------------
 
diff -ruN a/rtl/top/evp_reg_port.sv b/rtl/top/evp_reg_port.sv
--- a/rtl/top/evp_reg_port.sv
+++ b/rtl/top/evp_reg_port.sv
@@ -15,6 +15,7 @@
   output logic [31:0] reg_rdata,
 
   input  logic        mbist_start,
+  input  logic        core_quiet,
   input  logic        core_idle,
   input  logic        core_run,
   input  logic        core_mbist_done,
@@ -78,6 +79,35 @@
   assign start_rise = start_sync & ~start_seen_q;
 
   // ---------------------------------------------------------------------------
+  // LOAD lock
+  // ---------------------------------------------------------------------------
+
+  // The core's quiet flag holds the lock from shortly after the start until
+  // the next core reset, and survives a clk_reg reset. At the core's period
+  // the flag has crossed two edges after start_rise, and start_hold_q covers
+  // the edge between.
+  logic quiet_sync;
+  logic start_hold_q;
+  logic load_lock;
+
+  evp_sync #(.WIDTH(1), .RESET(1'b0)) u_quiet_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .data_in  (core_quiet),
+    .data_out (quiet_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_hold_q <= 1'b0;
+    end else begin
+      start_hold_q <= start_rise;
+    end
+  end
+
+  assign load_lock = start_hold_q | quiet_sync;
+
+  // ---------------------------------------------------------------------------
   // Request decode
   // ---------------------------------------------------------------------------
 
@@ -108,7 +138,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run_q <= 1'b0;
-    end else if (start_rise) begin
+    end else if (start_rise | load_lock) begin
       run_q <= 1'b0;
     end else if (control_write) begin
       run_q <= ~write_bit;
diff -ruN a/rtl/top/evp_template_bus.sv b/rtl/top/evp_template_bus.sv
--- a/rtl/top/evp_template_bus.sv
+++ b/rtl/top/evp_template_bus.sv
@@ -52,7 +52,7 @@
   input  logic        run,
 
   input  logic        block_idle,
-  input  logic        bist_active,
+  input  logic        bist_quiet,
   output logic        core_run,
   output logic        tw_valid,
   output logic [10:0] tw_addr,
@@ -163,7 +163,7 @@
   );
 
   assign take  = request_sync & (ack_q == 2'b00);
-  assign apply = take & ~run_sync & block_idle & ~bist_active;
+  assign apply = take & ~run_sync & block_idle & ~bist_quiet;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
diff -ruN a/rtl/top/evp_top.sv b/rtl/top/evp_top.sv
--- a/rtl/top/evp_top.sv
+++ b/rtl/top/evp_top.sv
@@ -87,6 +87,8 @@
   logic         sums_valid;
   logic [15:0]  patch_sum;
   logic [23:0]  patch_energy;
+  logic         streams_stop;
+  logic         streams_quiet;
 
   evp_input_stage u_input_stage (
     .clk                (clk_core),
@@ -96,6 +98,7 @@
     .cand_last          (cand_last),
     .cand_data          (cand_data),
     .cand_ready         (cand_ready),
+    .streams_stop       (streams_stop),
     .beat_valid         (beat_valid),
     .beat_index         (beat_index),
     .beat_last          (beat_last),
@@ -357,6 +360,7 @@
     .evt_valid        (evt_valid),
     .evt_data         (evt_data),
     .evt_ready        (evt_ready),
+    .streams_stop     (streams_stop),
     .mbist_enable     (mbist_enable),
     .mbist_addr       (mbist_addr),
     .mbist_write      (mbist_write),
@@ -378,6 +382,8 @@
     .mbist_done       (mbist_done),
     .mbist_fail       (mbist_fail),
     .bist_active      (bist_active),
+    .streams_stop     (streams_stop),
+    .streams_quiet    (streams_quiet),
     .mbist_enable     (mbist_enable),
     .mbist_addr       (mbist_addr),
     .mbist_write      (mbist_write),
@@ -422,6 +428,7 @@
     .reg_ack           (reg_ack),
     .reg_rdata         (reg_rdata),
     .mbist_start       (mbist_start),
+    .core_quiet        (streams_quiet),
     .core_idle         (core_idle_q),
     .core_run          (core_run),
     .core_mbist_done   (mbist_done),
@@ -450,7 +457,7 @@
     .request_dropped (tw_dropped),
     .run             (run),
     .block_idle      (block_idle),
-    .bist_active     (bist_active),
+    .bist_quiet      (streams_quiet),
     .core_run        (core_run),
     .tw_valid        (tw_valid),
     .tw_addr         (tw_addr),
