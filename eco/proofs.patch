diff -ruN a/tb/proofs/template_bus_reset.sv b/tb/proofs/template_bus_reset.sv
--- a/tb/proofs/template_bus_reset.sv
+++ b/tb/proofs/template_bus_reset.sv
@@ -13,7 +13,7 @@
   input  logic [31:0] request_data,
   input  logic        run,
   input  logic        block_idle,
-  input  logic        bist_active
+  input  logic        bist_quiet
 );
 
   logic        request_ready [2];
@@ -57,7 +57,7 @@
     .request_dropped (request_dropped[0]),
     .run             (run),
     .block_idle      (block_idle),
-    .bist_active     (bist_active),
+    .bist_quiet      (bist_quiet),
     .core_run        (core_run[0]),
     .tw_valid        (tw_valid[0]),
     .tw_addr         (tw_addr[0]),
@@ -79,7 +79,7 @@
     .request_dropped (request_dropped[1]),
     .run             (run),
     .block_idle      (block_idle),
-    .bist_active     (bist_active),
+    .bist_quiet      (bist_quiet),
     .core_run        (core_run[1]),
     .tw_valid        (tw_valid[1]),
     .tw_addr         (tw_addr[1]),
diff -ruN a/tb/proofs/top_lane_inputs.sv b/tb/proofs/top_lane_inputs.sv
--- a/tb/proofs/top_lane_inputs.sv
+++ b/tb/proofs/top_lane_inputs.sv
@@ -61,6 +61,7 @@
   logic       mbist_enable;
   logic       enable_q1;
   logic       enable_q2;
+  logic       bist_seen;
 
   proof_start u_first (.first(first));
 
@@ -87,6 +88,12 @@
     end
   end
 
+  // Set once the BIST controller has left IDLE, until the next core reset
+  always_ff @(posedge clk_core or negedge lane_reset_n[0]) begin
+    if (!lane_reset_n[0])                bist_seen <= 1'b0;
+    else if (dut.u_mbist.state_q != 3'd0) bist_seen <= 1'b1;
+  end
+
   assign held = 8'(outstanding[0]) + 8'(outstanding[1]) + 8'(outstanding[2]) + 8'(outstanding[3])
                 + 8'(cand_load[0]) + 8'(cand_load[1]) + 8'(cand_load[2]) + 8'(cand_load[3]);
 
@@ -121,6 +128,7 @@
     if (!first) begin
       if (dut.tw_valid) write_after_bist: assert (!mbist_enable && !enable_q1 && !enable_q2);
       lane_bist_in_run: assert (!mbist_enable || dut.u_mbist.state_q != 3'd0);
+      no_write_after_bist: assert (!dut.tw_valid || !bist_seen);
     end
   end
 
@@ -142,6 +150,8 @@
                                    && (dut.u_mbist.delay_q < 3'd3 || !enable_q2)));
       write_outside_run: assert (!dut.tw_valid || dut.u_mbist.state_q == 3'd0
                                  || (dut.u_mbist.state_q == 3'd1 && dut.u_mbist.delay_q == 3'd0));
+      quiet_in_run: assert (dut.u_mbist.state_q == 3'd0 || dut.u_mbist.quiet_q);
+      quiet_after_bist: assert (!bist_seen || dut.u_mbist.quiet_q);
     end
   end
 
