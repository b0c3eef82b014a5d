Count STRIPS and ROADS at the port handshake (release 1.2)

The bench step of the run counters that clears the counters as the strip
streams start failed on release 1.1: the channel counted a word when it left
its two-word input stage, and the road loader one register after the port,
so words taken before a COMMAND clear could count after it (interface,
"Requests that meet" M3). Both now count on the edge that takes the word.
Applied with patch -p1 to a copy of the RTL by the ECO stage of the flow.

--- a/rtl/strip_channel.sv
+++ b/rtl/strip_channel.sv
@@ -226,7 +226,9 @@
   end
 
   // Counter pulses
-  assign cnt_strip = take & ~head_empty;
+  // A word counts on the edge that takes it at the port, so that a clear
+  // never counts the words still waiting in the input stage.
+  assign cnt_strip = push & ~s_data[23];
   assign cnt_drop = take & (tag_stale | drop_order);
   assign cnt_mismatch = decode & (tag_stale | tag_newer) & ~flag_q;
   assign cnt_cluster = c_valid & c_ready & ~c_eoe;
--- a/rtl/road_loader.sv
+++ b/rtl/road_loader.sv
@@ -264,7 +264,7 @@
     end
   end
 
-  assign cnt_road = consume & ~in_empty_q;
+  assign cnt_road = handshake & ~r_data[31];
   assign cnt_road_drop = drop;
   assign cnt_mismatch = stage3_commit_q & flag_q;
 
