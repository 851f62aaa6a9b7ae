diff -ruN a/tb/proofs/lane_idle_stub.v b/tb/proofs/lane_idle_stub.v
--- a/tb/proofs/lane_idle_stub.v
+++ b/tb/proofs/lane_idle_stub.v
@@ -0,0 +1,48 @@
+// =============================================================================
+// lane_idle_stub.v
+// Lane that holds no candidate, for a fixed trace
+// =============================================================================
+
+// Always free to take a candidate and never offering a result, so that a
+// bounded check along a fixed trace has no free value in any step.
+
+module evp_lane (
+  input          clk_core,
+  input          rst_n,
+  input          cand_load,
+  output         cand_free,
+  input  [199:0] cand_pixels,
+  input  [15:0]  cand_sum,
+  input  [23:0]  cand_energy,
+  input          tw_valid,
+  input  [10:0]  tw_addr,
+  input  [31:0]  tw_data,
+  output         res_valid,
+  input          res_ready,
+  output [5:0]   res_x,
+  output [5:0]   res_y,
+  output [1:0]   res_class,
+  output [9:0]   res_residual,
+  input          mbist_enable,
+  input  [8:0]   mbist_addr,
+  input          mbist_write,
+  input          mbist_read,
+  input          mbist_value,
+  input          mbist_background,
+  output [1:0]   mbist_fail,
+  input          test_mode,
+  input          scan_en,
+  input  [3:0]   scan_in,
+  output [3:0]   scan_out
+);
+
+  assign cand_free    = 1'b1;
+  assign res_valid    = '0;
+  assign res_x        = '0;
+  assign res_y        = '0;
+  assign res_class    = '0;
+  assign res_residual = '0;
+  assign mbist_fail   = '0;
+  assign scan_out     = '0;
+
+endmodule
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
diff -ruN a/tb/proofs/top_lane_inputs.sby b/tb/proofs/top_lane_inputs.sby
--- a/tb/proofs/top_lane_inputs.sby
+++ b/tb/proofs/top_lane_inputs.sby
@@ -3,23 +3,40 @@
 # Top's lane inputs that the lane proofs assume
 # ==============================================================================
 
+# The trace and fault tasks walk one trace from reset with idle lanes: trace
+# on the patched top, fault on a copy whose crossing drops writes on the
+# BIST state, as in release 1.0.
+[tasks]
+proof patched default
+trace patched walk
+fault walk
+
 [options]
-mode prove
-depth 12
+proof: mode prove
+proof: depth 12
+walk: mode bmc
+walk: depth 21200
+walk: vcd_sim on
 multiclock on
 
 [engines]
-smtbmc z3
+proof: smtbmc z3
+walk: abc bmc3
 
 [script]
-read_verilog -formal proof_steps.v sram_stubs.v lane_stub.v
-read_slang --top top_lane_inputs --ignore-timing sg13g2_slgcp_1.sv evp_clock_gate.sv evp_sync.sv evp_reset_sync.sv evp_collector.sv evp_dispatcher.sv evp_event_buffer.sv evp_input_stage.sv evp_mbist.sv evp_preprocessor.sv evp_reg_port.sv evp_sram_256x32_2p.sv evp_tag_fifo.sv evp_template_bus.sv evp_top.sv top_lane_inputs.sv
-prep -top top_lane_inputs
+proof: read_verilog -formal proof_steps.v sram_stubs.v lane_stub.v
+walk: read_verilog -formal proof_steps.v sram_stubs.v lane_idle_stub.v top_write_after_run.v
+patched: read_slang --top top_lane_inputs --ignore-timing sg13g2_slgcp_1.sv evp_clock_gate.sv evp_sync.sv evp_reset_sync.sv evp_collector.sv evp_dispatcher.sv evp_event_buffer.sv evp_input_stage.sv evp_mbist.sv evp_preprocessor.sv evp_reg_port.sv evp_sram_256x32_2p.sv evp_tag_fifo.sv evp_template_bus.sv evp_top.sv top_lane_inputs.sv
+fault: read_slang --top top_lane_inputs --ignore-timing sg13g2_slgcp_1.sv evp_clock_gate.sv evp_sync.sv evp_reset_sync.sv evp_collector.sv evp_dispatcher.sv evp_event_buffer.sv evp_input_stage.sv evp_mbist.sv evp_preprocessor.sv evp_reg_port.sv evp_sram_256x32_2p.sv evp_tag_fifo.sv evp_template_bus.sv evp_top_release_crossing.sv top_lane_inputs.sv
+proof: prep -top top_lane_inputs
+walk: prep -top top_write_after_run
 
 [files]
 proof_steps.v
 sram_stubs.v
 lane_stub.v
+lane_idle_stub.v
+top_write_after_run.v
 sg13g2_slgcp_1.sv
 ../../rtl/common/evp_clock_gate.sv
 ../../rtl/common/evp_sync.sv
@@ -35,4 +52,5 @@
 ../../rtl/top/evp_tag_fifo.sv
 ../../rtl/top/evp_template_bus.sv
 ../../rtl/top/evp_top.sv
+fault: $PROOF_GENERATED/evp_top_release_crossing.sv
 top_lane_inputs.sv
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
 
diff -ruN a/tb/proofs/top_write_after_run.v b/tb/proofs/top_write_after_run.v
--- a/tb/proofs/top_write_after_run.v
+++ b/tb/proofs/top_write_after_run.v
@@ -0,0 +1,44 @@
+// =============================================================================
+// top_write_after_run.v
+// Whole BIST run, then one template write
+// =============================================================================
+
+// Read with the Verilog frontend for the global clock. Every input of the
+// top's proof harness follows the step count, so that a bounded check walks
+// exactly one trace from reset. clk_core toggles at every step and clk_reg
+// every fifth, and the pin rises once both domains are out of reset. The
+// write comes after mbist_done, while LOAD is still 1 and the block idle.
+
+module top_write_after_run;
+
+  localparam [15:0] CORE_RELEASE = 16'd40;
+  localparam [15:0] REG_RELEASE  = 16'd100;
+  localparam [15:0] PIN_RISE     = 16'd201;
+  localparam [15:0] WRITE_FROM   = 16'd21000;
+
+  reg [15:0] step  = 16'd0;
+  reg [3:0]  phase = 4'd0;
+
+  always @($global_clock) begin
+    step  <= step + 16'd1;
+    phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
+  end
+
+  top_lane_inputs u_proof (
+    .clk_core    (step[0]),
+    .rst_core_n  (step >= CORE_RELEASE),
+    .clk_reg     (phase >= 4'd5),
+    .rst_reg_n   (step >= REG_RELEASE),
+    .reg_req     (step >= WRITE_FROM),
+    .reg_write   (1'b1),
+    .reg_addr    (16'h0000),
+    .reg_wdata   (32'h0000_0000),
+    .cand_valid  (1'b0),
+    .cand_last   (1'b0),
+    .cand_data   (64'd0),
+    .evt_ready   (1'b0),
+    .scan_in     (20'd0),
+    .mbist_start (step >= PIN_RISE)
+  );
+
+endmodule
