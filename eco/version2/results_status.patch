STATUS[3] RESULTS and ID version 2 (revision 2 of the 117.5 MHz grade)

The result unit's busy (a word in the buffer, a word being read from it or
a word offered on result_*) is registered on the unit's own gated clock and
read as STATUS[3] RESULTS; ID[15:8] reads version 2. An assertion in the
result unit holds that its clock gate passes every edge on which busy
differs from the register. Applied with patch -p1, after eco/*.patch, to
the copy of the RTL of the flow variant version2 alone; made in the metal
and via layers of release 1.7's layout on its spare cells.

diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-21 11:26:52.600030599 +0000
+++ b/rtl/cfg_regs.sv	2026-12-21 11:26:57.665526589 +0000
@@ -55,7 +55,8 @@
   input  logic [15:0] stat_rdata,
   input  logic        core_idle,
   input  logic        running,
-  input  logic        core_in_reset
+  input  logic        core_in_reset,
+  input  logic        core_results
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -196,9 +197,9 @@
       endcase
     end else begin
       case (word_addr_q)
-        ADDR_ID: current_value = {16'h4B54, 8'd1, 8'(SLOTS)};
+        ADDR_ID: current_value = {16'h4B54, 8'd2, 8'(SLOTS)};
         ADDR_CTRL: current_value = {31'd0, run_q};
-        ADDR_STATUS: current_value = {29'd0, core_in_reset, running, core_idle};
+        ADDR_STATUS: current_value = {28'd0, core_results, core_in_reset, running, core_idle};
         ADDR_CHI2_THR: current_value = {16'd0, chi2_thr_q};
         ADDR_BEAM: current_value = {beam_phi_q, beam_r_q};
         ADDR_TBL_SEL: current_value = {29'd0, table_select_q};
diff -ru a/rtl/koyukuk_tfp.sv b/rtl/koyukuk_tfp.sv
--- a/rtl/koyukuk_tfp.sv	2026-12-21 11:26:52.600278704 +0000
+++ b/rtl/koyukuk_tfp.sv	2026-12-21 11:26:57.665748566 +0000
@@ -152,6 +152,7 @@
   logic        shadow_en;
   logic        core_idle;
   logic        core_in_reset;
+  logic        core_results;
   logic        req;
   logic        req_command;
   logic        req_clear_counters;
@@ -487,7 +488,8 @@
     .result_valid (result_out_valid),
     .result_ready (result_ready),
     .result_data  (result_data),
-    .busy         ()
+    .busy         (),
+    .results      (core_results)
   );
 
   // Configuration registers
@@ -539,7 +541,8 @@
     .stat_rdata         (stat_rdata),
     .core_idle          (core_idle),
     .running            (running),
-    .core_in_reset      (core_in_reset)
+    .core_in_reset      (core_in_reset),
+    .core_results       (core_results)
   );
 
   // Counters, status and table routing
diff -ru a/rtl/result_out.sv b/rtl/result_out.sv
--- a/rtl/result_out.sv	2026-12-21 11:26:52.600385525 +0000
+++ b/rtl/result_out.sv	2026-12-21 11:26:57.665161344 +0000
@@ -14,7 +14,8 @@
   output logic        result_valid,
   input  logic        result_ready,
   output logic [31:0] result_data,
-  output logic        busy
+  output logic        busy,
+  output logic        results
 );
 
   localparam int QUEUE_DEPTH = 3;
@@ -50,6 +51,7 @@
   logic        out_load;
   logic [31:0] queue_head_data;
   logic [2:0]  words_owned;
+  logic        results_q;
 
   // Unit clock gate
   always_ff @(posedge clk or negedge rst_n) begin
@@ -198,4 +200,31 @@
 
   assign busy = (stored_q != 9'd0) | read_landing_q | (queue_count_q != 2'd0) | out_valid_q;
 
+  // STATUS.RESULTS (revision 2): busy, registered on the unit's gated clock,
+  // so that it follows the result stream by one cycle as IDLE follows the
+  // core. busy changes only after an edge that the gate passes, and the gate
+  // stays on for the edge after busy falls (enable_q is loaded from busy), so
+  // the register takes every change; the assertion below holds that. The core
+  // reset clears it with the buffer.
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      results_q <= 1'b0;
+    end else begin
+      results_q <= busy;
+    end
+  end
+
+  assign results = results_q;
+
+  // assertions
+
+  // An edge on which busy differs from the register must pass the gate
+  property results_gate_open;
+    @(posedge clk) disable iff (!rst_n)
+      (busy != results_q) |-> (enable_q | scan_en);
+  endproperty
+
+  assert property (results_gate_open)
+    else $error("result out: busy changed while the clock gate of RESULTS was off");
+
 endmodule
