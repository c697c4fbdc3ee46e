--- a/rtl/dtu_window.sv
+++ b/rtl/dtu_window.sv
@@ -399,9 +399,30 @@
   assign full_key_ahead = emit_here ? 1'b0 : (lost_here || full_key_pending);
   assign full_key_after = emit_ahead ? 1'b0 : (lost_ahead || full_key_ahead);
 
+  // NEWEST KEY SEEN
+  // The newest key seen is a running key in program order. Only a key 1 to
+  // 511 ahead of it replaces it, so a straggler never moves it back. Two keys
+  // ahead of it lie within 511 of each other, so their own distance orders
+  // them. Without a head, every access loads it with no compare, so no value
+  // from before a reset, restart or scan is kept.
+  logic [1:0][9:0] seen_distance;
+  logic [1:0]      seen_ahead;
+  logic            seen_pipe1;
+  logic [9:0]      ahead_key;
+  logic [9:0]      newest_seen;
+
+  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_seen
+    assign seen_distance[pipe] = key[pipe] - last_key;
+    assign seen_ahead[pipe] = active[pipe] && seen_distance[pipe] != '0 && !seen_distance[pipe][9];
+  end
+
+  assign seen_pipe1 = seen_ahead[1] && (!seen_ahead[0] || !pair_distance[9]);
+  assign ahead_key = seen_pipe1 ? key[1] : key[0];
+  assign newest_seen = |seen_ahead ? ahead_key : last_key;
+
   // RESYNCHRONIZATION
   // An overrun head at an empty slot, with nothing held or buffered, jumps to
-  // the key after the last one seen, and overrun clears. The slots hold only
+  // the key after the newest key, and overrun clears. The slots hold only
   // skip and lost marks of the old window then, so they are cleared with the
   // jump. Accesses at C2 in that cycle are dropped, so they never delay it.
   // The head jumps even to a key that looks up to 256 behind it, because a
@@ -412,7 +433,7 @@
 
   assign resync_possible = head_valid && overrun && backlog == '0 && !buffer_full;
   assign resync = resync_possible && !restart && state_here == EMPTY;
-  assign resync_key = (|active ? newer_key : last_key) + 10'd1;
+  assign resync_key = newest_seen + 10'd1;
 
   // HEAD REGISTERS
   logic [9:0]      step_key;
@@ -480,7 +501,7 @@
     end
   end
 
-  // NEWEST AND LAST KEYS
+  // NEWEST KEYS
   always_ff @(posedge clk) begin
     if (!rst_n || restart || resync) begin
       newest_valid <= 1'b0;
@@ -496,8 +517,12 @@
   end
 
   always_ff @(posedge clk) begin
-    if (|active) begin
-      last_key <= newer_key;
+    if (!head_valid) begin
+      if (|active) begin
+        last_key <= newer_key;
+      end
+    end else begin
+      last_key <= newest_seen;
     end
   end
 
