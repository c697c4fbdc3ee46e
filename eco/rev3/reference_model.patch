--- a/model/dtu_model.py
+++ b/model/dtu_model.py
@@ -338,7 +338,7 @@
         self.overrun = False
         self.full_key_pending = True
         self.count = 0                      # drops since the last overflow record
-        self.last_key = None
+        self.last_key = None                # newest key seen, in program order
         self.newest = None                  # newest written key
         self.checkpoints = [None] * 4
         self.sync_pending = sync_pending
@@ -486,11 +486,18 @@
         full_key_ahead = False if emit_here else (lost_here or self.full_key_pending)
         full_key_after = False if emit_ahead else (lost_ahead or full_key_ahead)
 
+        # NEWEST KEY SEEN
+        # With a head, a key 1 to 511 ahead of the newest key seen replaces it, the further
+        # ahead of two, so a straggler never moves it back. Without a head, the newer key of
+        # the cycle loads it with no compare.
         resync = head_valid and self.overrun and held == 0 and buffered is None and here is None
-        if present:
+        seen = self.last_key
+        if head_valid:
+            ahead = [a.key for a in present if 0 < (a.key - self.last_key) % KEYS < 512]
+            if ahead:
+                seen = max(ahead, key=lambda k: (k - self.last_key) % KEYS)
+        elif present:
             seen = present[0].key if len(present) == 1 else newer(pipes[0].key, pipes[1].key)
-        else:
-            seen = self.last_key
 
         if issue_sync:
             out.append(Emitted(number, self.core, "sync"))
@@ -569,8 +576,7 @@
         self.newest = None if resync else newest_next
         self.full_key_pending = not head_valid or resync or full_key_after
         self.overrun = not resync and (self.overrun or "far" in classes)
-        if present:
-            self.last_key = seen
+        self.last_key = seen
         if not head_valid and present:
             self.head = base
         elif resync:
@@ -922,13 +928,38 @@
 
     def straggler_resync():
         # Key 410 overruns a window with nothing held and key 95, older than the head at
-        # 100, is the next access. The head moves back to key 96.
+        # 100, comes in the jump cycle. The head jumps to key 411, after the newest key.
         accesses = ([Access(c, 0, 90 + c) for c in range(10)] + [Access(20, 0, 410), Access(21, 0, 95)]
-                    + [Access(30 + c, 0, 96 + c) for c in range(4)])
+                    + [Access(30 + c, 0, 411 + c) for c in range(4)])
+        emitted, dropped = window_order(accesses, timeout=0, sync_pending=False)
+        items = items_of(emitted)
+        want = ([(90, True)] + [(k, False) for k in range(91, 100)] + [("overflow", 2), (411, True)]
+                + [(k, False) for k in range(412, 415)])
+        return None if items == want else "got %s" % items[9:]
+
+    def straggler_pair():
+        # Keys 360 and 400 in one cycle, then key 300 as a straggler: of two keys ahead
+        # the further wins, and a key behind the newest never moves it back.
+        accesses = ([Access(c, 0, 90 + c) for c in range(10)] + [Access(20, 0, 400, 0), Access(20, 0, 360, 1),
+                    Access(21, 0, 300)] + [Access(30 + c, 0, 401 + c) for c in range(4)])
+        emitted, dropped = window_order(accesses, timeout=0, sync_pending=False)
+        items = items_of(emitted)
+        want = ([(90, True)] + [(k, False) for k in range(91, 100)] + [("overflow", 3), (401, True)]
+                + [(k, False) for k in range(402, 405)])
+        return None if items == want else "got %s" % items[9:]
+
+    def newest_distance_bound():
+        # Key 611 is 512 ahead of the newest key 99 and never replaces it, so the head
+        # jumps to key 100 and the stream goes on there. Key 614, 511 ahead of key 103,
+        # moves it.
+        accesses = ([Access(c, 0, 90 + c) for c in range(10)] + [Access(20, 0, 611)]
+                    + [Access(30 + c, 0, 100 + c) for c in range(4)] + [Access(40, 0, 614)]
+                    + [Access(50 + c, 0, 615 + c) for c in range(4)])
         emitted, dropped = window_order(accesses, timeout=0, sync_pending=False)
         items = items_of(emitted)
-        want = ([(90, True)] + [(k, False) for k in range(91, 100)] + [("overflow", 2), (96, True)]
-                + [(k, False) for k in range(97, 100)])
+        want = ([(90, True)] + [(k, False) for k in range(91, 100)] + [("overflow", 1), (100, True)]
+                + [(k, False) for k in range(101, 104)] + [("overflow", 1), (615, True)]
+                + [(k, False) for k in range(616, 619)])
         return None if items == want else "got %s" % items[9:]
 
     return [("in order", in_order), ("reversed pair", reversed_pair),
@@ -938,7 +969,9 @@
             ("gap release", gap_release), ("same-bank pairs", same_bank_pairs),
             ("stall lap", stall_lap), ("window turns after drops", turns_after_drops),
             ("late access in every cycle", late_every_cycle),
-            ("straggler before a resynchronization", straggler_resync)]
+            ("straggler before a resynchronization", straggler_resync),
+            ("straggler beside a newer key", straggler_pair),
+            ("newest key 511 and 512 ahead", newest_distance_bound)]
 
 
 # GOLDEN PACKETS
@@ -1015,16 +1048,36 @@
         self.accesses.append(Access(cycle + 2, core, key % KEYS, pipe, traced, len(self.accesses),
                                     address, data, strobes, (key % KEYS) & 1))
 
-    def head(self, core, cycle):
-        """The model's head of core at the start of valid cycle cycle's C2."""
+    def windows(self, core):
+        """The model's window of core after each C2 cycle, with the cycle's number."""
         window = CoreWindow(core, self.timeout, sync_pending=False)
         by_cycle = {}
         for access in self.accesses:
             if access.core == core:
                 by_cycle.setdefault(access.cycle, []).append(access)
-        for number in range(cycle + 2):
+        number = 0
+        while True:
             window.cycle(number, by_cycle.get(number, []), 2)
-        return window.head
+            yield number, window
+            number += 1
+
+    def head(self, core, cycle):
+        """The model's head of core at the start of valid cycle cycle's C2."""
+        for number, window in self.windows(core):
+            if number == cycle + 1:
+                return window.head
+
+    def jump(self, core, cycle):
+        """The first valid cycle from cycle on whose C2 resynchronizes core, and the head before it."""
+        overrun = False
+        head = None
+        for number, window in self.windows(core):
+            if number >= cycle + 2 and overrun and not window.overrun:
+                return number - 2, head
+            if number > cycle + 2000:
+                raise AssertionError("core %d never resynchronizes after cycle %d" % (core, cycle))
+            overrun = window.overrun
+            head = window.head
 
 
 def steady_drops_case():
@@ -1071,8 +1124,8 @@
             send(n, n, n)
 
         # STRAGGLER IN THE JUMP CYCLE
-        # Key 310 overruns the empty window, key 5 follows, and the head moves back to
-        # key 6. Keys 311 on are then too far ahead once more until the next jump.
+        # Key 310 overruns the empty window and key 5 follows in the jump cycle. The head
+        # jumps to key 311, where the stream goes on.
         send(50, 310, 310)
         send(51, 5, 5)
         for n in range(10):
@@ -1083,7 +1136,7 @@
         send(100, head + 300, head + 300)
         send(101, head - 3, head - 3, traced=False)
         for n in range(10):
-            send(110 + n, head - 2 + n, head - 2 + n)
+            send(110 + n, head + 301 + n, head + 301 + n)
 
         # STRAGGLER AFTER THE JUMP
         # The jump has gone forward before key head - 5 arrives, which is late.
@@ -1094,10 +1147,9 @@
             send(160 + n, head + 301 + n, head + 301 + n)
 
         # NEWER AND OLDER STRAGGLERS IN ONE CYCLE
-        # With key head - 5 beside key head + 300 the far key is the newer one and the
-        # head jumps ahead. With key head - 300 beside it, key head - 300 is the newer
-        # one (600 keys on, modulo 1024), so the head moves back 299 keys and keys
-        # head + 301 on look late.
+        # Beside key head + 300, key head - 5 and key head - 300 both lie behind the
+        # newest key, so the head jumps past the far key. Key head - 300, 600 keys on
+        # from it modulo 1024, leaves as a late record.
         head = case.head(core, 200 + shift) - start
         send(200, head - 5, head - 5)
         send(200, head + 300, head + 300, which=1)
@@ -1112,18 +1164,217 @@
         # STRAGGLER WHILE THE OVERRUN WINDOW DRAINS
         # Twenty records wait behind a missing key when key head + 300 overruns the
         # window. The head passes the gap and drains them, and key head - 3 comes
-        # meanwhile, so the head moves back behind the records it has just sent.
+        # meanwhile. The head still jumps past key head + 300.
         head = case.head(core, 300 + shift) - start
         for n in range(20):
             send(300 + n, head + 1 + n, head + 1 + n)
         send(330, head + 300, head + 300)
         send(333, head - 3, head - 3)
         for n in range(10):
-            send(370 + n, head - 2 + n, head - 2 + n)
+            send(370 + n, head + 301 + n, head + 301 + n)
     return case
 
 
-BENCH_CASES = {"steady_drops": steady_drops_case, "resync_straggler": resync_straggler_case}
+# NEWEST KEY SEEN
+# Each case below runs its steps on both cores with their own keys, core 1 later and with
+# the pipes swapped. Keys are given from the core's start, and the stream that follows a
+# jump starts at the jump's target, so that nothing waits at a gap with TIMEOUT 0.
+
+def two_cores(case, starts, shift, steps):
+    for core in range(2):
+        def send(cycle, key, traced=True, which=0, core=core):
+            case.add(cycle + shift * core, core, core ^ which, starts[core] + key, starts[core] + key, traced)
+
+        def head(cycle, core=core):
+            return case.head(core, cycle + shift * core) - starts[core]
+
+        def jump(cycle, core=core):
+            number, before = case.jump(core, cycle + shift * core)
+            return number - shift * core, before - starts[core]
+
+        steps(send, head, jump)
+    return case
+
+
+def follow(send, cycle, key, count=10):
+    for n in range(count):
+        send(cycle + n, key + n)
+
+
+def resync_jump_straggler_case():
+    def steps(send, head, jump):
+        for n in range(10):
+            send(n, n)
+
+        # TRACED STRAGGLER
+        # Key 310 overruns the empty window and key 5 comes in the jump cycle.
+        send(50, 310)
+        cycle, _ = jump(50)
+        send(cycle, 5)
+        follow(send, 60, 311)
+
+        # FILTERED STRAGGLER
+        start = head(100)
+        send(100, start + 300)
+        cycle, _ = jump(100)
+        send(cycle, start - 3, traced=False)
+        follow(send, 110, start + 301)
+
+        # STRAGGLER BESIDE A NEWER KEY
+        # Key head + 301 beside the straggler is the newest key of the jump cycle itself.
+        start = head(150)
+        send(150, start + 300)
+        cycle, _ = jump(150)
+        send(cycle, start - 4)
+        send(cycle, start + 301, which=1)
+        follow(send, 160, start + 302)
+
+    return two_cores(CaseBuilder(timeout=0), [600, 40], 8, steps)
+
+
+def resync_before_straggler_case():
+    def steps(send, head, jump):
+        for n in range(10):
+            send(n, n)
+
+        # STRAGGLER BEHIND THE HEAD
+        # Twenty records wait behind key head, which never comes, when key head + 300
+        # overruns the window. Key head - 3 comes in the last cycle of the drain and
+        # nothing comes in the jump cycle.
+        start = head(40)
+        for n in range(20):
+            send(40 + n, start + 1 + n)
+        send(70, start + 300)
+        cycle, _ = jump(70)
+        send(cycle - 1, start - 3)
+        assert jump(70)[0] == cycle
+        follow(send, cycle + 10, start + 301)
+
+        # STRAGGLER AHEAD OF THE HEAD
+        # Key head + 120 lies ahead of the draining head but behind the newest key.
+        start = head(150)
+        for n in range(20):
+            send(150 + n, start + 1 + n)
+        send(180, start + 300)
+        cycle, _ = jump(180)
+        send(cycle - 1, start + 120)
+        assert jump(180)[0] == cycle
+        follow(send, cycle + 10, start + 301)
+
+    return two_cores(CaseBuilder(timeout=0), [100, 900], 8, steps)
+
+
+def resync_pair_straggler_case():
+    def steps(send, head, jump):
+        for n in range(10):
+            send(n, n)
+
+        # KEY HEAD - 300 BESIDE KEY HEAD + 300
+        # Key head - 300 is 600 keys on from key head + 300, modulo 1024, but lies behind
+        # the newest key, so the head jumps past key head + 300. Both pipe orders.
+        for cycle, which in ((50, 0), (100, 1)):
+            start = head(cycle)
+            send(cycle, start + 300, which=which)
+            send(cycle, start - 300, which=which ^ 1)
+            follow(send, cycle + 10, start + 301)
+
+        # KEY HEAD - 5 BESIDE KEY HEAD + 300
+        start = head(150)
+        send(150, start - 5)
+        send(150, start + 300, which=1)
+        follow(send, 160, start + 301)
+
+        # TWO KEYS AHEAD
+        # Of keys head + 260 and head + 300 the further ahead wins, on either pipe.
+        for cycle, which in ((200, 0), (250, 1)):
+            start = head(cycle)
+            send(cycle, start + 260, which=which)
+            send(cycle, start + 300, which=which ^ 1)
+            follow(send, cycle + 10, start + 301)
+
+    return two_cores(CaseBuilder(timeout=0), [300, 700], 8, steps)
+
+
+def resync_ahead_511_case():
+    def steps(send, head, jump):
+        for n in range(10):
+            send(n, n)
+
+        # ALONE
+        newest = head(50) - 1
+        send(50, newest + 511)
+        follow(send, 60, newest + 512)
+
+        # BESIDE A KEY IN THE WINDOW
+        # Key newest + 1 is written and leaves, then the head jumps past key newest + 511.
+        newest = head(100) - 1
+        send(100, newest + 1)
+        send(100, newest + 511, which=1)
+        follow(send, 110, newest + 512)
+
+    return two_cores(CaseBuilder(timeout=0), [200, 1000], 8, steps)
+
+
+def resync_ahead_512_case():
+    def steps(send, head, jump):
+        for n in range(10):
+            send(n, n)
+
+        # ALONE
+        # Key newest + 512 never replaces the newest key, so the head jumps to the key it
+        # waited for and the stream goes on there.
+        newest = head(50) - 1
+        send(50, newest + 512)
+        follow(send, 60, newest + 1)
+
+        # BESIDE KEY NEWEST + 511
+        # The stream goes on at key newest + 512, sent again. Both pipe orders.
+        for cycle, which in ((100, 0), (150, 1)):
+            newest = head(cycle) - 1
+            send(cycle, newest + 512, which=which)
+            send(cycle, newest + 511, which=which ^ 1)
+            follow(send, cycle + 10, newest + 512)
+
+        # BESIDE A KEY IN THE WINDOW
+        newest = head(200) - 1
+        send(200, newest + 1)
+        send(200, newest + 512, which=1)
+        follow(send, 210, newest + 2)
+
+    return two_cores(CaseBuilder(timeout=0), [450, 10], 8, steps)
+
+
+def resync_alias_case():
+    # While 250 records drain behind a missing key, the stream runs on in steps of 4 or 5
+    # keys, two a cycle, 800 or 1,000 keys in all. The newest key then lies 768 to 1023
+    # keys on from the head, so the jump target lies behind it.
+    def steps(send, head, jump):
+        for n in range(10):
+            send(n, n)
+
+        for begin, step in ((20, 4), (650, 5)):
+            start = head(begin)
+            for n in range(125):
+                send(begin + n, start + 1 + 2 * n)
+                send(begin + n, start + 2 + 2 * n, which=1)
+            key = start + 250
+            for n in range(100):
+                for which in (0, 1):
+                    key += step
+                    send(begin + 125 + n, key, which=which)
+            cycle, before = jump(begin + 125)
+            assert cycle > begin + 224 and 768 <= (key + 1 - before) % KEYS, (cycle, key, before)
+            follow(send, cycle + 5, key + 1)
+
+    return two_cores(CaseBuilder(timeout=0), [0, 500], 300, steps)
+
+
+BENCH_CASES = {"steady_drops": steady_drops_case, "resync_straggler": resync_straggler_case,
+               "resync_jump_straggler": resync_jump_straggler_case,
+               "resync_before_straggler": resync_before_straggler_case,
+               "resync_pair_straggler": resync_pair_straggler_case,
+               "resync_ahead_511": resync_ahead_511_case, "resync_ahead_512": resync_ahead_512_case,
+               "resync_alias": resync_alias_case}
 
 
 def case_lines(name):
