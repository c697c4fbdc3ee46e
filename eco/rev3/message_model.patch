--- a/model/window_messages.m
+++ b/model/window_messages.m
@@ -2,12 +2,14 @@
 -- Keys are scaled from 1024 to 16 with the window's proportions: offsets 0 to 3
 -- are in the window, 4 to 7 too far ahead, 8 to 15 late (1 to 8 behind).
 -- Ghost sequence numbers count modulo 32 so that a key one lap ahead can be
--- told from its alias.
+-- told from its alias. A key 1 to 7 ahead of the newest key seen replaces it,
+-- which is 1 to 511 at full size, and a key 8 ahead (512) never does.
 
 const
   KEYS: 16;
   WINDOW: 4;
   TOO_FAR_END: 8;
+  AHEAD_END: 8;      -- first distance that no longer replaces the newest key
   SEQS: 32;
   PIPES: 2;
   IN_FLIGHT: 2;      -- accesses issued by the core and not yet at C2
@@ -39,6 +41,8 @@
                                -- resynchronizes
   SHARE_CYCLE: true;           -- a sync, late or overflow record leaves one
                                -- lane and its credit to the window
+  JUMP_PAST_NEWEST: true;      -- resynchronization jumps past the newest key in
+                               -- program order, not past the last key seen
 
 type
   seq_t: 0..SEQS-1;
@@ -80,7 +84,9 @@
   overrun: boolean;
   full_key_next: boolean;
   drops_pending: boolean;
-  last_seen: entry_r;      -- key to resynchronize past, kept only while overrun
+  last_key: seq_t;         -- newest key seen up to the last cycle, no reset
+  cycle_key: entry_r;      -- key of this cycle that replaces last_key
+  head_fresh: boolean;     -- head taken in this cycle, so no compare
   overrun_age: age_t;      -- full-credit cycles since the window overran
   checkpoints: array [0..3] of entry_r;
   phase: 0..QUARTER-1;
@@ -116,6 +122,10 @@
   balance: count_t;        -- records accepted and neither emitted nor counted
   watch: entry_r;          -- one record followed for its wait
   watch_age: age_t;
+  sent: entry_r;           -- newest access at C2 in program order
+  sent_before: entry_r;    -- the same at the start of the cycle
+  in_reach: boolean;       -- no access since the head was taken lay beyond
+                           -- the reach of the key compare
 
 -- ARITHMETIC
 
@@ -144,6 +154,25 @@
   return (s + 1) % SEQS;
 end;
 
+function key_distance(origin: seq_t; point: seq_t): key_t;
+begin
+  return (key_of(point) + KEYS - key_of(origin)) % KEYS;
+end;
+
+function key_ahead(origin: seq_t; point: seq_t): boolean;
+begin
+  return key_distance(origin, point) != 0 & key_distance(origin, point) < AHEAD_END;
+end;
+
+function newest_seen(): seq_t;
+begin
+  if cycle_key.valid then
+    return cycle_key.seq;
+  else
+    return last_key;
+  endif;
+end;
+
 function request_level(): boolean;
 begin
   return request = REQ_HIGH & !reg_in_reset & !(FORWARD_UNTIL_ACK & got_ack);
@@ -221,7 +250,10 @@
   shift(next_seq, base);
   shift(head_seq, base);
   for i: slot_t do shift(slots[i].seq, base); endfor;
-  shift(last_seen.seq, base);
+  shift(last_key, base);
+  shift(cycle_key.seq, base);
+  shift(sent.seq, base);
+  shift(sent_before.seq, base);
   for i: 0..3 do shift(checkpoints[i].seq, base); endfor;
   shift(flush_target.seq, base);
   shift(watch.seq, base);
@@ -271,8 +303,15 @@
   overrun := false;
   overrun_age := 0;
   full_key_next := false;
-  last_seen.valid := false;
-  undefine last_seen.seq;
+  undefine last_key;
+  cycle_key.valid := false;
+  undefine cycle_key.seq;
+  head_fresh := false;
+  sent.valid := false;
+  undefine sent.seq;
+  sent_before.valid := false;
+  undefine sent_before.seq;
+  in_reach := true;
   for i: 0..3 do
     checkpoints[i].valid := false;
     undefine checkpoints[i].seq;
@@ -306,6 +345,47 @@
 
 -- C2 CLASSIFICATION
 
+-- The newest key is compared with last_key as it stood at the start of the
+-- cycle, as in the design, so the order in which the two accesses of a cycle
+-- are taken here does not matter. Until the head is valid there is nothing to
+-- compare with, and the newer of the cycle's keys is taken.
+--
+-- The compare is right only for an access at most 7 ahead or 8 behind the
+-- newest access of the cycles before (511 and 512 at full size), and for two
+-- accesses within 7 of each other in the cycle that takes the head. Past that
+-- the resynchronization is not checked, because keys alone cannot tell.
+procedure see(a_seq: seq_t);
+var lead: seq_t;
+begin
+  -- reach of the key compare
+  if sent_before.valid then
+    lead := distance(sent_before.seq, a_seq);
+    if lead >= AHEAD_END & lead < SEQS - AHEAD_END then in_reach := false; endif;
+  elsif sent.valid then
+    lead := distance(sent.seq, a_seq);
+    if lead >= AHEAD_END & lead <= SEQS - AHEAD_END then in_reach := false; endif;
+  endif;
+
+  -- ghost newest access
+  if !sent.valid | (distance(sent.seq, a_seq) != 0 & distance(sent.seq, a_seq) < SEQS / 2) then
+    sent.valid := true;
+    sent.seq := a_seq;
+  endif;
+
+  -- newest key of the cycle
+  if head_fresh | !JUMP_PAST_NEWEST then
+    if !cycle_key.valid | key_ahead(cycle_key.seq, a_seq) then
+      cycle_key.valid := true;
+      cycle_key.seq := a_seq;
+    endif;
+  elsif key_ahead(last_key, a_seq) then
+    if !cycle_key.valid | key_distance(last_key, a_seq) > key_distance(last_key, cycle_key.seq) then
+      cycle_key.valid := true;
+      cycle_key.seq := a_seq;
+    endif;
+  endif;
+end;
+
 procedure accept(a_seq: seq_t; traced: boolean; conflict: boolean; follow: boolean);
 var i: slot_t;
 var o: key_t;
@@ -313,13 +393,11 @@
   if !head_valid then
     head_valid := true;
     head_seq := a_seq;
+    head_fresh := true;
   endif;
+  see(a_seq);
   o := offset(a_seq);
   i := slot_of(a_seq);
-  if overrun | (o >= WINDOW & o < TOO_FAR_END) then
-    last_seen.valid := true;
-    last_seen.seq := a_seq;
-  endif;
 
   if overrun & DROP_WHILE_OVERRUN then
     -- a key 1024 ahead cannot be told from one in the window
@@ -399,7 +477,9 @@
   undefine slots;
   for i: slot_t do clear_slot(i); endfor;
   undefine late;
-  undefine last_seen;
+  undefine cycle_key;
+  undefine sent;
+  undefine sent_before;
   undefine checkpoints;
   undefine flush_target;
   undefine watch;
@@ -490,6 +570,7 @@
   var target: entry_r;
   var overrun_passing: boolean;
   var resync_possible: boolean;
+  var jump: seq_t;
   begin
     credit := allowance;
     busy := true;
@@ -565,8 +646,13 @@
             head_seq := next(head_seq);
             full_key_next := true;
           elsif resync_possible & step = 0 then
-            assert last_seen.valid "resynchronization without a key seen";
-            head_seq := next(last_seen.seq);
+            -- The jump goes past the newest access in program order, as long as
+            -- every access lay within reach of the compare. In the aliasing case
+            -- the new head looks behind the old one, which is right.
+            jump := newest_seen();
+            assert !in_reach | (sent.valid & jump = sent.seq)
+              "resynchronization: the head is not the key after the newest access";
+            head_seq := next(jump);
             if CLEAR_AT_RESYNC then
               for j: slot_t do clear_slot(j); endfor;
               for j: 0..3 do
@@ -575,8 +661,6 @@
               endfor;
             endif;
             overrun := false;
-            last_seen.valid := false;
-            undefine last_seen.seq;
             flush_target.valid := false;
             undefine flush_target.seq;
             full_key_next := true;
@@ -652,6 +736,15 @@
       assert watch_age <= WAIT_LIMIT "wait: a record stays past the timeout with full credit";
     endif;
 
+    -- newest key register
+    if cycle_key.valid then
+      last_key := cycle_key.seq;
+      cycle_key.valid := false;
+      undefine cycle_key.seq;
+    endif;
+    head_fresh := false;
+    sent_before := sent;
+
     delivered := 0;
     af_moved := false;
     normalize();
--- a/model/Makefile
+++ b/model/Makefile
@@ -16,17 +16,40 @@
 no_release_SET       = IN_FLIGHT=1 REORDER=2 GAP=2 RUN_AHEAD=17 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0
 no_release_flush_SET = IN_FLIGHT=1 REORDER=2 GAP=1 RUN_AHEAD=5 FLUSHES=1 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0
 
-MESSAGE_RUNS = lap reorder flush port overrun no_release no_release_flush
+# REVISION 3 CONFIGURATIONS
+# Resynchronization with stragglers, with a stream that laps the head during
+# the overrun, with accesses at the limits of the newest-key compare (7 ahead
+# and 8 behind), and with restart, reset and ENABLE writes in traffic. The
+# second reach run takes one access a cycle to stay within five minutes. The
+# far restart run lets the core get 8 keys past the newest key before the
+# restart, so that a value kept through it would be seen.
+rev3_straggler_SET     = IN_FLIGHT=2 REORDER=3 GAP=0 RUN_AHEAD=5 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0
+rev3_alias_SET         = IN_FLIGHT=2 REORDER=2 GAP=0 RUN_AHEAD=16 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0
+rev3_reach_gap_SET     = IN_FLIGHT=1 REORDER=2 GAP=3 RUN_AHEAD=8 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0
+rev3_reach_reorder_SET = PIPES=1 IN_FLIGHT=2 REORDER=9 GAP=0 RUN_AHEAD=9 FLUSHES=0 FOLLOW=false REQUESTS=1 RESETS=0 TIMEOUT=0
+rev3_restart_SET       = IN_FLIGHT=2 REORDER=2 GAP=0 RUN_AHEAD=5 FLUSHES=0 FOLLOW=false REQUESTS=3 RESETS=0 TIMEOUT=0
+rev3_restart_far_SET   = IN_FLIGHT=1 REORDER=2 GAP=0 RUN_AHEAD=9 FLUSHES=0 FOLLOW=false REQUESTS=3 RESETS=0 TIMEOUT=0
+rev3_reset_SET         = IN_FLIGHT=1 REORDER=2 GAP=0 RUN_AHEAD=5 FLUSHES=0 FOLLOW=false REQUESTS=2 RESETS=1 TIMEOUT=0
+
+# Settings added to every run, for example JUMP_PAST_NEWEST=false for the
+# jump of revisions 1 and 2. Use a BUILD folder of its own for them.
+MODEL_SET ?=
+
+REV3_RUNS = rev3_straggler rev3_alias rev3_reach_gap rev3_reach_reorder rev3_restart rev3_restart_far rev3_reset
+MESSAGE_RUNS = lap reorder flush port overrun no_release no_release_flush $(REV3_RUNS)
 PIPELINE_RUNS = pipeline
 
 .DELETE_ON_ERROR:
-.PHONY: model clean
+.PHONY: model rev3 clean
 model: $(MESSAGE_RUNS:%=$(BUILD)/messages_%.result) $(PIPELINE_RUNS:%=$(BUILD)/%.result)
 	@cat $^
 
+rev3: $(REV3_RUNS:%=$(BUILD)/messages_%.result)
+	@cat $^
+
 $(BUILD)/messages_%.m: window_messages.m Makefile
 	@mkdir -p $(BUILD)
-	./configure_model.sh $< $@ $($*_SET)
+	./configure_model.sh $< $@ $($*_SET) $(MODEL_SET)
 
 $(BUILD)/pipeline.m: window_pipeline.m
 	@mkdir -p $(BUILD)
