Testbench of revision 2 of the 117.5 MHz grade (ID version 2, STATUS[3] RESULTS)

The bench expects version 2 in ID and judges RESULTS on every STATUS read
against result_valid around the read: 1 with a word at the port throughout,
0 with none from before the read until a word in the result unit would have
reached the port. Before each reset in traffic (core_reset and cfg_reset
runs) the bench holds result_ready low until a word waits, and RESULTS must
read 1. It must read 0 during the core reset and at the first read after it,
and still 1 after the configuration reset with the same word held. The stop
run must find RESULTS 0 while RUN is cleared around each event's first road
word. The cfg_reset case is read from eco/version2/cases/, written by
model/gen_cases.py --revision 2. Applied with patch -p1 to a copy of tb/ for
the flow variant version2 alone.

--- a/tb/koyukuk_tfp_tb.sv
+++ b/tb/koyukuk_tfp_tb.sv
@@ -89,6 +89,7 @@
   localparam int COMMAND_ON_ROADS = 1 << 16;
 
   localparam logic [11:0] ID = 12'h000;
+  localparam logic [7:0] VERSION = 8'd2;
   localparam logic [11:0] CTRL = 12'h004;
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] COMMAND = 12'h00C;
@@ -278,7 +279,10 @@
     case_name = test_name;
     if ($value$plusargs("case=%s", case_name)) begin end
     if ($value$plusargs("seed=%d", seed)) begin end
-    folder = {"tests/cases/", case_name, "/"};
+    // The cfg_reset case holds a STATUS value that this revision changes, so
+    // it is read from the revision's own folder.
+    if (case_name == "cfg_reset") folder = {"eco/version2/cases/", case_name, "/"};
+    else folder = {"tests/cases/", case_name, "/"};
 
     script_memory[0] = '0;
     $readmemh({folder, "strip0.hex"}, strip_memory0);
@@ -298,7 +302,7 @@
     register_count = int'(register_memory[0]);
     script_count = int'(script_memory[0]);
     if (script_count == 0 || script_count >= MAX_SCRIPT)
-      fail($sformatf("case %s has no readable script (tests/cases/%s/script.hex)", case_name, case_name));
+      fail($sformatf("case %s has no readable script (%sscript.hex)", case_name, folder));
     $display("NOTE case %s: %0d road words, %0d/%0d/%0d/%0d strip words, %0d table entries, %0d script steps",
              case_name, road_count, strip_count[0], strip_count[1], strip_count[2], strip_count[3],
              table_count, script_count);
@@ -458,6 +462,7 @@
   // Result stream: backpressure
 
   bit result_forced = 1'b0;
+  bit result_held = 1'b0;
 
   initial begin : ready_driver
     int unsigned state;
@@ -474,6 +479,8 @@
         result_ready = 1'b1;
       end else if (cycle + 1 == first_open_edge) begin
         result_ready = 1'b1;
+      end else if (result_held) begin
+        result_ready = 1'b0;
       end else if (cycle < stall_until) begin
         result_ready = 1'b0;
       end else if (hold > 0) begin
@@ -861,6 +868,7 @@
 
   task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
     int waited = 0;
+    longint unsigned issued = cycle + 1;
     axi_arvalid = 1'b1;
     axi_araddr = address;
     do begin
@@ -890,6 +898,7 @@
     end
     @(negedge clk);
     axi_rready = 1'b0;
+    if (address == STATUS && resp === OKAY) judge_results(data, issued, cycle);
   endtask
 
   task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
@@ -909,6 +918,84 @@
       fail($sformatf("read of %03h: %08h, expected %08h", address, data, expected));
   endtask
 
+  // STATUS.RESULTS
+  //
+  // RESULTS follows the result unit one clk edge late, and a read returns
+  // STATUS as sampled at some edge between its issue and its response, so
+  // every STATUS read is judged against result_valid over a window that
+  // covers both. A word at the port from two edges before the issue to the
+  // response means RESULTS 1. No word at the port from two edges before the
+  // issue to RESULTS_SETTLE edges after the response means that the stream
+  // has drained and RESULTS reads 0, since a word in the unit reaches the
+  // port within that time. Other reads are not judged. RESULTS reads 0
+  // whenever CORE_RESET reads 1.
+  localparam int RESULTS_SETTLE = 8;
+  localparam int HISTORY = 256;
+
+  bit valid_history [HISTORY] = '{default: 1'b0};
+  longint unsigned pending_issued [$];
+  longint unsigned pending_answered [$];
+  logic [31:0] pending_data [$];
+  string pending_context [$];
+  string status_context = "";
+  int results_high = 0;
+  int results_low = 0;
+  int results_low_busy = 0;
+  int results_in_reset = 0;
+
+  // 1 when result_valid is high at every edge from first to last, 0 when low at every one, else -1
+  function automatic int valid_level(input longint unsigned first, input longint unsigned last);
+    bit high = 1'b1;
+    bit low = 1'b1;
+    for (longint unsigned number = first; number <= last; number++) begin
+      if (valid_history[number % HISTORY]) low = 1'b0;
+      else high = 1'b0;
+    end
+    return high ? 1 : low ? 0 : -1;
+  endfunction
+
+  task automatic judge_results(input logic [31:0] data, input longint unsigned issued, input longint unsigned answered);
+    if (data[2]) begin
+      if (data[3] !== 1'b0)
+        fail($sformatf("STATUS reads %08h%s during a core reset (read issued before edge %0d, answered at %0d): RESULTS 1 with CORE_RESET 1",
+                       data, status_context, issued, answered));
+      results_in_reset++;
+    end else if (answered - issued + 2 + RESULTS_SETTLE >= HISTORY) begin
+      return;
+    end else if (valid_level(issued - 2, answered) == 1) begin
+      if (data[3] !== 1'b1)
+        fail($sformatf("STATUS reads %08h%s (read issued before edge %0d, answered at %0d): RESULTS 0 with a result word at the port on every edge from %0d",
+                       data, status_context, issued, answered, issued - 2));
+      results_high++;
+    end else begin
+      pending_issued.push_back(issued);
+      pending_answered.push_back(answered);
+      pending_data.push_back(data);
+      pending_context.push_back(status_context);
+    end
+  endtask
+
+  always @(before_edge) begin
+    longint unsigned issued;
+    longint unsigned answered;
+    logic [31:0] data;
+    string where;
+    valid_history[cycle % HISTORY] = result_valid === 1'b1;
+    while (pending_answered.size() > 0 && cycle >= pending_answered[0] + RESULTS_SETTLE) begin
+      issued = pending_issued.pop_front();
+      answered = pending_answered.pop_front();
+      data = pending_data.pop_front();
+      where = pending_context.pop_front();
+      if (valid_level(issued - 2, answered + RESULTS_SETTLE) == 0) begin
+        if (data[3] !== 1'b0)
+          fail($sformatf("STATUS reads %08h%s (read issued before edge %0d, answered at %0d): RESULTS 1 with no result word at the port from edge %0d to %0d, so none in the result unit",
+                         data, where, issued, answered, issued - 2, answered + RESULTS_SETTLE));
+        results_low++;
+        if (!data[0]) results_low_busy++;
+      end
+    end
+  end
+
   // Table window
 
   int table_select = -1;
@@ -998,7 +1085,11 @@
     logic [31:0] data;
     logic [1:0] resp;
     bit seen;
-    if (flags & RESET_IN_TRAFFIC) wait_busy_streams();
+    if (flags & RESET_IN_TRAFFIC) begin
+      results_waiting("before a core reset in traffic");
+      result_held = 1'b0;
+      wait_busy_streams();
+    end
     if (flags & RESET_EVERY_STREAM) begin
       wait_every_stream();
     end else begin
@@ -1038,6 +1129,7 @@
       end
       if (!seen) fail("STATUS.CORE_RESET stays low during a core reset");
     end
+    if (flags & RESET_IN_TRAFFIC) results_read(1'b0, "during a core reset in traffic");
     if (flags & RESET_TABLE_READ) begin
       axi_read(TBL_ADDR, data, resp);
       read_checked(TBL_DATA_LO, 32'h0, SLVERR);
@@ -1058,15 +1150,18 @@
     if (flags & RESET_FIRST_WORDS) first_open_edge = cycle + 3;
     repeat (2) @(negedge clk);
     core_quiet = 1'b0;
-    if (flags & RESET_FIRST_ACCESS) read_checked(ID, {16'h4B54, 8'd1, 8'(slots)}, OKAY);
+    if (flags & RESET_FIRST_ACCESS) read_checked(ID, {16'h4B54, VERSION, 8'(slots)}, OKAY);
     if (flags & RESET_STATUS_READ) begin
       seen = 1'b1;
       for (int tries = 0; tries < 8 && seen; tries++) begin
         axi_read(STATUS, data, resp);
         seen = data[2];
+        if (tries == 0 && data[3] !== 1'b0)
+          fail($sformatf("STATUS reads %08h at the first read after the core reset: RESULTS 1, expected 0", data));
       end
       if (seen) fail("STATUS.CORE_RESET stays high after the core reset");
     end
+    if (flags & RESET_IN_TRAFFIC) results_read(1'b0, "at the first read after the core reset");
   endtask
 
   // Besides its flag bits, c holds the address of the access that the reset
@@ -1077,7 +1172,10 @@
     bit answered;
     bit [1:0] offered = '0;
     int waited = 0;
-    if (flags & RESET_IN_TRAFFIC) wait_busy_streams();
+    if (flags & RESET_IN_TRAFFIC) begin
+      results_waiting("before a configuration reset in traffic");
+      wait_busy_streams();
+    end
 
     // access in progress when the reset falls
     if (flags & RESET_CUT) begin
@@ -1171,7 +1269,11 @@
         end
       join
     end
-    if (flags & RESET_FIRST_ACCESS) read_checked(ID, {16'h4B54, 8'd1, 8'(slots)}, OKAY);
+    if (flags & RESET_FIRST_ACCESS) read_checked(ID, {16'h4B54, VERSION, 8'(slots)}, OKAY);
+    if (flags & RESET_IN_TRAFFIC) begin
+      results_read(1'b1, "after a configuration reset, with the same word held at the port");
+      result_held = 1'b0;
+    end
   endtask
 
   // A write and a read of TBL_ADDR offered right after R1, the master's
@@ -1657,6 +1759,8 @@
     for (int tries = 0; tries < 8 && seen; tries++) begin
       axi_read(STATUS, data, resp);
       seen = data[2];
+      if (tries == 0 && data[3] !== 1'b0)
+        fail($sformatf("STATUS reads %08h at the first read after both resets: RESULTS 1, expected 0", data));
     end
     if (seen) fail("STATUS.CORE_RESET stays high after both resets");
     if (data[1]) fail($sformatf("STATUS reads %08h after both resets, RUNNING with RUN low", data));
@@ -1670,6 +1774,7 @@
   task automatic stop_meet(input int delay, input int roads, input int phase);
     int first_word = road_next;
     int started_before = road_events_started;
+    int drained_reads = results_low;
     int taken;
     longint unsigned offered_edge;
     longint unsigned taken_edge = 0;
@@ -1688,10 +1793,12 @@
       end
     join
     running = 1'b1;
+    status_context = $sformatf(" with RUN cleared at delay %0d", delay);
     for (int tries = 0; tries < 400 && running; tries++) begin
       axi_read(STATUS, data, resp);
       running = data[1];
     end
+    status_context = "";
     taken = road_next - first_word;
     if (running)
       fail($sformatf("RUNNING stays high after CTRL is cleared at edge %0d, with %0d of the event's %0d road words taken",
@@ -1703,6 +1810,11 @@
     repeat (64) @(negedge clk);
     if (road_next - first_word != taken)
       fail($sformatf("%0d road words taken after RUNNING fell with RUN low", road_next - first_word - taken));
+    // The events before this one have left, and this one cannot reach the
+    // result unit before these reads end, so at least one must read RESULTS 0.
+    if (results_low == drained_reads)
+      fail($sformatf("delay %0d: no STATUS read up to the fall of RUNNING finds the result stream drained, so RESULTS 0 is unchecked",
+                     delay));
     if (taken_edge != 0)
       $display("NOTE delay %0d: CTRL write accepted at edge %0d, roads offered from edge %0d (%0d edges later), first taken at edge %0d, %0d of %0d taken before RUNNING fell",
                delay, write_accepted_at, offered_edge, longint'(offered_edge) - longint'(write_accepted_at), taken_edge,
@@ -1872,6 +1984,34 @@
     fail($sformatf("register %03h never reads %08h under mask %08h (last %08h)", address, value, mask, data));
   endtask
 
+  // STATUS read whose RESULTS bit is known
+  task automatic results_read(input bit expected, input string when);
+    logic [31:0] data;
+    logic [1:0] resp;
+    status_context = {" ", when};
+    axi_read(STATUS, data, resp);
+    status_context = "";
+    if (resp !== OKAY || data[3] !== expected)
+      fail($sformatf("STATUS reads %08h (response %b) %s, at edge %0d: RESULTS %b, expected %b", data, resp, when,
+                     read_answered_at, data[3], expected));
+    $display("NOTE STATUS reads %08h %s, at edge %0d", data, when, read_answered_at);
+  endtask
+
+  // Holds result_ready low until a word has waited at the port for two
+  // edges, then reads RESULTS 1. The caller ends the hold.
+  task automatic results_waiting(input string when);
+    longint unsigned limit = cycle + WAIT_LIMIT;
+    int waited = 0;
+    result_held = 1'b1;
+    while (waited < 2) begin
+      @(before_edge);
+      if (cycle > limit) fail($sformatf("no result word waits at the port %s", when));
+      waited = result_valid === 1'b1 && result_ready === 1'b0 ? waited + 1 : 0;
+    end
+    @(negedge clk);
+    results_read(1'b1, when);
+  endtask
+
   function automatic string counter_name(input logic [11:0] address);
     case (address)
       12'h010: return "STICKY";
@@ -1984,6 +2124,8 @@
     $display("NOTE cycles with valid high and ready low: strips %0d %0d %0d %0d, roads %0d, results %0d",
              strip_stalls[0], strip_stalls[1], strip_stalls[2], strip_stalls[3], road_stalls, result_stalls);
     $display("NOTE %0d events and %0d result words checked in %0d cycles", event_count, words_received, cycle);
+    $display("NOTE RESULTS judged on STATUS reads: %0d read 1 with a word at the port, %0d read 0 with none in the result unit (%0d of them with IDLE 0), %0d read 0 during a core reset",
+             results_high, results_low, results_low_busy, results_in_reset);
     if (failed) return;
     $display("BENCH PASS");
     $finish;
@@ -2094,7 +2236,7 @@
     started = 1'b1;
 
     axi_read(ID, data, resp);
-    if (resp !== OKAY || data[31:8] !== {16'h4B54, 8'd1})
+    if (resp !== OKAY || data[31:8] !== {16'h4B54, VERSION})
       fail($sformatf("ID reads %08h with response %b", data, resp));
     slots = int'(data[7:0]);
     if (slots < 6 || slots > 12) fail($sformatf("ID gives SLOTS %0d, outside 6 to 12", slots));
