--- a/tb/eru_tb.sv
+++ b/tb/eru_tb.sv
@@ -189,6 +189,16 @@
   expect_entry expect_q[$];
   bit          seen_new[int];
 
+  // Outcome that a directed frame must leave with, checked apart from the model.
+  class wanted_outcome;
+    bit [3:0]  reason;
+    bit [10:0] ctx;
+    int        length;             // length of the rewritten frame
+  endclass
+
+  wanted_outcome wanted [int];     // by frame id
+  int            wanted_checked = 0;
+
   // Candidates for a frame whose first segment was accepted at time accepted: a table write that may
   // or may not have taken effect by then gives two.
   function automatic expect_entry expect_frame(frame_in frame, realtime accepted);
@@ -539,6 +549,26 @@
     return $sformatf("length %0d, expected %0d", seen.data.size(), expected.data.size());
   endfunction
 
+  // A host frame must leave unmodified, a rewritten one at its length.
+  function automatic void wanted_check(frame_in source, frame_result seen, wanted_outcome w);
+    bit host;
+    bit same;
+    host = w.reason != REASON_NONE;
+    wanted_checked++;
+    if (seen.host != host || seen.reason != w.reason || seen.ctx != w.ctx) begin
+      fail($sformatf("%s: host/reason/ctx %0d/%0d/%0d, wanted %0d/%0d/%0d", frame_text(source), seen.host,
+                     seen.reason, seen.ctx, host, w.reason, w.ctx));
+      return;
+    end
+    if (host) begin
+      same = seen.data.size() == source.data.size();
+      foreach (seen.data[i]) if (same && seen.data[i] != source.data[i]) same = 0;
+      if (!same) fail($sformatf("%s: left for the host modified, %0d bytes", frame_text(source), seen.data.size()));
+    end else if (seen.data.size() != w.length) begin
+      fail($sformatf("%s: rewritten to %0d bytes, wanted %0d", frame_text(source), seen.data.size(), w.length));
+    end
+  endfunction
+
   function automatic void frame_left();
     frame_result seen;
     expect_entry entry;
@@ -558,6 +588,10 @@
       return;
     end
     entry = expect_q.pop_front();
+    if (wanted.exists(entry.source.id)) begin
+      wanted_check(entry.source, seen, wanted[entry.source.id]);
+      wanted.delete(entry.source.id);
+    end
     match_old = entry.cand[0].same(seen);
     match_new = entry.cand.size() > 1 && entry.cand[1].same(seen);
     if (!match_old && !match_new) begin
@@ -1239,6 +1273,12 @@
   bit change_busy = 0;
   int changes_done = 0;
   int change_gap_max = 300;
+  int trap_pct = 0;                // contexts of install_set and of table changes that get the trap bit
+
+  // Contexts by kind (forwarding, trapped, trapped and disabled, disabled) and their sessions of 0 to 2 tags
+  localparam int TRAP_KINDS = 4;
+  bit [10:0] trap_ctx [TRAP_KINDS];
+  session_t  trap_session [TRAP_KINDS][3];
 
   // RESET SWEEPS
   real sweep_step_ns = 0.9;        // in clk_core periods, so that every cycle sees a reset fall
@@ -1593,7 +1633,7 @@
       c.inner_tpid = 1'($urandom());
       c.inner_tci = 16'($urandom());
       c.mtu = 14'(mtu);
-      c.action = {2'($urandom()), keep, forward};
+      c.action = {1'($urandom()), 1'b0, keep, forward};
       c.reserved = '0;
       return c;
     endfunction
@@ -1615,6 +1655,7 @@
       session_t s;
       for (int i = 1; i <= context_count; i++) begin
         c = random_context(i % 8 != 7, $urandom_range(1, 0), $urandom_range(3, 0), i % 5 == 4 ? 1500 : 9216);
+        if (trap_pct > 0) c.action[2] = chance(trap_pct);
         install_context(i, c);
       end
       for (int i = 0; i < session_count; i++) begin
@@ -1812,6 +1853,7 @@
         4, 5, 6: begin
           i = context_list[$urandom_range(context_list.size() - 1, 0)];
           c = random_context(chance(85), $urandom_range(1, 0), $urandom_range(3, 0), chance(20) ? 1500 : 9216);
+          if (trap_pct > 0) c.action[2] = chance(trap_pct);
           contexts[i] = c;
           ctx_write(i, ctx_data(c));
         end
@@ -1865,6 +1907,8 @@
       session_t s;
       frame_in f;
       frame_result result;
+      frame_in down_example;
+      frame_in up_example;
       byte unsigned expected [$];
       byte unsigned l3 [$];
 
@@ -1898,6 +1942,7 @@
       if (result.host || result.ctx != 7) fail("model: downstream example not rewritten");
       check_bytes("downstream example", result.data, expected);
       send(f);
+      down_example = f;
 
       // upstream example: the key of the CRC check value in bucket 260
       s.mac = 48'h02_00_00_00_00_01;
@@ -1921,8 +1966,23 @@
       if (result.host || result.ctx != 7) fail("model: upstream example not rewritten");
       check_bytes("upstream example", result.data, expected);
       send(f);
+      up_example = f;
       drain();
 
+      // both examples through context 7 trapped, trapped and disabled, and disabled
+      for (int action = 0; action < 3; action++) begin
+        c.action = action == 0 ? 4'b0101 : action == 1 ? 4'b0100 : 4'b0000;
+        install_context(7, c);
+        f = cut_copy(down_example, down_example.data.size(), $sformatf("example, action %4b", c.action));
+        want(f, REASON_DISABLED, 11'd7);
+        send(f);
+        f = cut_copy(up_example, up_example.data.size(), $sformatf("example, action %4b", c.action));
+        want(f, REASON_DISABLED, 11'd7);
+        send(f);
+      end
+      drain();
+      if (wanted.size() != 0) fail($sformatf("%0d directed frames never left", wanted.size()));
+
       // short mixed traffic
       install_set(8, 16);
       out_mode = 1;
@@ -2117,7 +2177,7 @@
       install_context(9, fixed_context(1, 0, 0, 9216, 4'b0011));
       install_context(10, fixed_context(1, 0, 1, 16383, 4'b0001));
       install_context(11, fixed_context(0, 0, 0, 0, 4'b0001));
-      install_context(12, fixed_context(2, 1, 1, 9216, 4'b1101));
+      install_context(12, fixed_context(2, 1, 1, 9216, 4'b1001));
       install_context(13, fixed_context(0, 0, 0, 9216, 4'b0010));
 
       // sessions
@@ -3258,6 +3318,7 @@
     // RANDOM MIX
     static task automatic test_random();
       int kind;
+      trap_pct = 15;
       install_set(16, 32);
       generator_mode = 7;
       in_gap_pct = 10;
@@ -3387,7 +3448,7 @@
     static function automatic frame_in down_frame(int length);
       int index;
       do index = context_list[$urandom_range(context_list.size() - 1, 0)];
-      while (!contexts[index].action[0]);
+      while (!contexts[index].action[0] || contexts[index].action[2]);
       return downstream_frame(11'(index), 0, length, 0);
     endfunction
 
@@ -3399,7 +3460,7 @@
     static function automatic frame_in strip_frame(int length);
       session_t s;
       do s = sessions[$urandom_range(sessions.size() - 1, 0)];
-      while (!contexts[s.ctx].action[0]);
+      while (!contexts[s.ctx].action[0] || contexts[s.ctx].action[2]);
       return upstream_frame(s, 0, length, 0);
     endfunction
 
@@ -3587,6 +3648,614 @@
           if (!stall_covered.exists(e)) fail($sformatf("no stall began %0d edges after an alternating mark", e));
     endtask
 
+    // TRAPPED CONTEXTS
+    // The outcome that a directed frame must leave with, checked against the model as it is sent. No table command
+    // may be in flight.
+    static function automatic void want(frame_in f, bit [3:0] reason, bit [10:0] ctx, int length = -1);
+      wanted_outcome w;
+      frame_result result;
+      w = new();
+      w.reason = reason;
+      w.ctx = ctx;
+      w.length = length;
+      wanted[f.id] = w;
+      result = model.process_frame(f, NO_OVERLAY);
+      if (result.host != (reason != REASON_NONE) || result.reason != reason || result.ctx != ctx)
+        fail($sformatf("model: %s gives host/reason/ctx %0d/%0d/%0d, wanted %0d/%0d/%0d", frame_text(f), result.host,
+                       result.reason, result.ctx, reason != REASON_NONE, reason, ctx));
+    endfunction
+
+    static function automatic bit context_traps(bit [10:0] index);
+      return !contexts[index].action[0] || contexts[index].action[2];
+    endfunction
+
+    // Well-formed frames of the session or context: reason 7 and the context index when it is disabled or trapped,
+    // rewritten otherwise.
+    static function automatic frame_in wanted_upstream(session_t s, int tags, int length, bit ipv6);
+      frame_in f;
+      if (tags < tags_needed(s)) tags = tags_needed(s);
+      f = upstream_frame(s, tags, length, ipv6);
+      f.note = $sformatf("action %4b, %0d tags", contexts[s.ctx].action, tags);
+      if (context_traps(s.ctx)) want(f, REASON_DISABLED, s.ctx);
+      else want(f, REASON_NONE, s.ctx, length - 8 - (contexts[s.ctx].action[1] ? 0 : 4 * tags));
+      return f;
+    endfunction
+
+    static function automatic frame_in wanted_downstream(bit [10:0] index, int tags, int length, bit ipv6);
+      frame_in f;
+      int tags_out;
+      f = downstream_frame(index, tags, length, ipv6);
+      f.note = $sformatf("action %4b, %0d tags", contexts[index].action, tags);
+      tags_out = contexts[index].tag_count == 2'd3 ? 2 : int'(contexts[index].tag_count);
+      if (context_traps(index)) want(f, REASON_DISABLED, index);
+      else want(f, REASON_NONE, index, length + 8 + 4 * tags_out - 4 * tags);
+      return f;
+    endfunction
+
+    static function automatic frame_in wanted_random(int min_length, int max_length);
+      int kind;
+      int tags;
+      int length;
+      bit ipv6;
+      kind = $urandom_range(TRAP_KINDS - 1, 0);
+      tags = $urandom_range(2, 0);
+      length = $urandom_range(max_length, min_length);
+      ipv6 = $urandom_range(1, 0);
+      if ($urandom_range(1, 0) == 0) return wanted_upstream(trap_session[kind][tags], tags, length, ipv6);
+      return wanted_downstream(trap_ctx[kind], tags, length, ipv6);
+    endfunction
+
+    // A new session in a bucket whose key words are all correctable, because earlier tests leave uncorrectable words.
+    static function automatic session_t clean_session(int tags, bit [10:0] ctx);
+      session_t s;
+      bit [99:0] key;
+      bit bad;
+      do begin
+        s = new_session(tags, ctx);
+        bad = 0;
+        for (int way = 0; way < WAYS; way++) if (key_decode(model.key_table[s.bucket * WAYS + way], key)) bad = 1;
+      end while (bad);
+      return s;
+    endfunction
+
+    // One context of each kind at the given indices, with sessions of 0, 1 and 2 tags on each.
+    static task automatic install_trap_set(bit [10:0] indices [TRAP_KINDS]);
+      context_t c;
+      for (int kind = 0; kind < TRAP_KINDS; kind++) begin
+        trap_ctx[kind] = indices[kind];
+        c = random_context(kind == 0 || kind == 1, $urandom_range(1, 0), $urandom_range(3, 0), 9216);
+        c.action[2] = kind == 1 || kind == 2;
+        install_context(trap_ctx[kind], c);
+        for (int tags = 0; tags <= 2; tags++) begin
+          trap_session[kind][tags] = clean_session(tags, trap_ctx[kind]);
+          install_session(trap_session[kind][tags]);
+        end
+      end
+    endtask
+
+    static function automatic void wanted_drained(string name, int checked_before, int disabled_before);
+      if (wanted.size() != 0) fail($sformatf("%s: %0d directed frames never left", name, wanted.size()));
+      $display("%s: %0d directed frames checked, %0d frames left with reason 7", name, wanted_checked - checked_before,
+               reason_count[REASON_DISABLED] - disabled_before);
+    endfunction
+
+    // Both directions, 0 to 2 tags, the reasons that win over the trap bit and credits behind a mark.
+    static task automatic test_trap();
+      int lengths [$];
+      int checked_before;
+      int disabled_before;
+      frame_in f;
+      session_t s;
+      context_t c;
+      bit [127:0] bits;
+      bit [155:0] words;
+      int way;
+
+      checked_before = wanted_checked;
+      disabled_before = reason_count[REASON_DISABLED];
+      install_trap_set('{11'h7FF, 11'h555, 11'h2AA, 11'h400});
+
+      // every kind of context, one and more segments, with and without a spill mark
+      lengths = '{46, 64, 72, 73, 100, 137, 200, 1500};
+      for (int kind = 0; kind < TRAP_KINDS; kind++)
+        for (int tags = 0; tags <= 2; tags++) begin
+          foreach (lengths[i]) begin
+            send(wanted_upstream(trap_session[kind][tags], tags, lengths[i], (i + tags) % 2));
+            send(wanted_downstream(trap_ctx[kind], tags, lengths[i], (i + kind) % 2));
+          end
+          // VID 0 tags on the untagged session
+          if (tags > 0) send(wanted_upstream(trap_session[kind][0], tags, 90, tags % 2));
+        end
+      drain();
+
+      // reserved bit 3 changes nothing, alone or with the trap bit
+      for (int action = 0; action < 4; action++) begin
+        c = fixed_context(action % 3, action % 2, 1, 9216, action == 0 ? 4'b1001 : action == 1 ? 4'b1101
+                                                           : action == 2 ? 4'b1011 : 4'b1110);
+        install_context(11'h0F0 + action, c);
+        s = clean_session(action % 3, 11'h0F0 + action);
+        install_session(s);
+        for (int tags = action % 3; tags <= 2; tags++) begin
+          send(wanted_upstream(s, tags, 120, 0));
+          send(wanted_downstream(11'h0F0 + action, tags, 120, 1));
+        end
+      end
+      drain();
+
+      // too short, fixed field and not IP win over the trap bit; upstream frames then carry context 0
+      for (int tags = 0; tags <= 2; tags++) begin
+        f = cut_copy(upstream_frame(trap_session[1][tags], tags, 64, 0), 25 + 4 * tags, "trapped, cut short");
+        want(f, REASON_TOO_SHORT, 11'd0);
+        send(f);
+        f = cut_copy(downstream_frame(trap_ctx[1], tags, 64, 1), 18 + 4 * tags, "trapped, cut short");
+        want(f, REASON_TOO_SHORT, trap_ctx[1]);
+        send(f);
+        f = upstream_frame(trap_session[1][tags], tags, 80, 1);
+        f.data[14 + 4 * tags] = 8'h12;
+        f.note = "trapped, version and type";
+        want(f, REASON_FIXED_FIELD, 11'd0);
+        send(f);
+        f = upstream_frame(trap_session[2][tags], tags, 80, 0);
+        set_half(f, 20 + 4 * tags, 16'hC021);
+        f.note = "trapped and disabled, not IP";
+        want(f, REASON_NOT_IP, 11'd0);
+        send(f);
+        f = downstream_frame(trap_ctx[1], tags, 80, 0);
+        set_half(f, 12 + 4 * tags, 16'h0806);
+        f.note = "trapped, not IP";
+        want(f, REASON_NOT_IP, trap_ctx[1]);
+        send(f);
+      end
+      drain();
+
+      // the trap bit wins over the MTU
+      c = fixed_context(1, 0, 0, 1500, 4'b0101);
+      install_context(11'h5A5, c);
+      c.action = 4'b0001;
+      install_context(11'h5A6, c);
+      for (int tags = 0; tags <= 2; tags++) begin
+        f = downstream_frame(11'h5A5, tags, 1515 + 4 * tags, tags % 2, 1501);
+        f.note = "trapped, over the MTU";
+        want(f, REASON_DISABLED, 11'h5A5);
+        send(f);
+        f = downstream_frame(11'h5A6, tags, 1515 + 4 * tags, tags % 2, 1501);
+        f.note = "over the MTU";
+        want(f, REASON_MTU, 11'h5A6);
+        send(f);
+      end
+      drain();
+
+      // table errors win over the trap bit: an uncorrectable context word, a key word beside the hit, the own key
+      c = fixed_context(2, 1, 0, 9216, 4'b0101);
+      install_context(11'h3C3, c);
+      bits = ctx_data(c);
+      for (int k = 0; k < 4; k++) words[39 * k +: 39] = ctx_encode(bits[32 * k +: 32]);
+      words[39 * 3 + 4] ^= 1'b1;
+      words[39 * 3 + 20] ^= 1'b1;
+      ctx_write_raw(11'h3C3, words);
+      s = clean_session(1, 11'h3C3);
+      install_session(s);
+      f = upstream_frame(s, 1, 100, 0);
+      f.note = "trapped, context word uncorrectable";
+      want(f, REASON_TABLE_ERROR, 11'd0);
+      send(f);
+      f = downstream_frame(11'h3C3, 2, 100, 1);
+      f.note = "trapped, context word uncorrectable";
+      want(f, REASON_TABLE_ERROR, 11'h3C3);
+      send(f);
+      drain();
+      do s = clean_session(2, trap_ctx[1]);
+      while (ways_used[s.bucket] == 4'hF);
+      install_session(s);
+      way = 0;
+      while (ways_used[s.bucket][way]) way++;
+      ways_used[s.bucket][way] = 1;
+      key_write_raw(s.bucket, way, key_encode(100'h123) ^ (108'd1 << 7) ^ (108'd1 << 77));
+      f = upstream_frame(s, 2, 100, 1);
+      f.note = "trapped, key word uncorrectable beside the hit";
+      want(f, REASON_TABLE_ERROR, 11'd0);
+      send(f);
+      drain();
+      key_write_raw(s.bucket, way, key_encode('0));
+      s = trap_session[2][1];
+      key_write_raw(s.bucket, s.way, key_encode(session_key(s)) ^ (108'd1 << 2) ^ (108'd1 << 50));
+      f = upstream_frame(s, 1, 100, 1);
+      f.note = "trapped and disabled, own key word uncorrectable";
+      want(f, REASON_TABLE_ERROR, 11'd0);
+      send(f);
+      drain();
+      key_write(s.bucket, s.way, session_key(s, 0));
+      f = upstream_frame(s, 1, 100, 0);
+      f.note = "trapped and disabled, key invalid";
+      want(f, REASON_UNKNOWN_SESSION, 11'd0);
+      send(f);
+      drain();
+      install_session(s);
+
+      // behind a credited mark only the forwarding context returns the credit
+      behind_mark(wanted_upstream(trap_session[0][2], 2, 100, 0), 1, "forwarding beside trapped contexts");
+      behind_mark(wanted_upstream(trap_session[1][2], 2, 100, 0), 0, "trapped context");
+      behind_mark(wanted_upstream(trap_session[1][0], 0, 72, 1), 0, "trapped context, 72 bytes");
+      behind_mark(wanted_upstream(trap_session[2][1], 1, 137, 0), 0, "trapped and disabled context");
+      behind_mark(wanted_upstream(trap_session[3][1], 1, 100, 1), 0, "disabled context with its index");
+      behind_mark(wanted_downstream(trap_ctx[1], 1, 200, 0), 0, "downstream trapped");
+      drain();
+      wanted_drained("trapped contexts", checked_before, disabled_before);
+    endtask
+
+    // Directed frames of every kind under out_ready stalls and input holes, then trap bits changed under traffic.
+    static task automatic test_trap_stalls();
+      int checked_before;
+      int disabled_before;
+      checked_before = wanted_checked;
+      disabled_before = reason_count[REASON_DISABLED];
+      install_trap_set('{11'h7FE, 11'h3D5, 11'h52A, 11'h081});
+      in_gap_pct = 10;
+      in_hole_pct = 5;
+      in_drop_pct = 50;
+      for (int phase = 0; phase < 4; phase++) begin
+        out_mode = phase == 2 ? 3 : 1;
+        out_ready_pct = phase == 0 ? 50 : phase == 1 ? 10 : 90;
+        for (int i = 0; i < 80; i++) send(chance(10) ? wanted_random(200, 1518) : wanted_random(46, 199));
+        drain();
+      end
+
+      // held back by out_ready low, then released a little at a time
+      out_mode = 2;
+      for (int i = 0; i < 30; i++) send(wanted_random(46, 300));
+      wait_core(400);
+      out_mode = 1;
+      out_ready_pct = 20;
+      drain();
+      wanted_drained("trapped contexts under stalls", checked_before, disabled_before);
+
+      // trap bits set and cleared by table changes under stalls
+      trap_pct = 30;
+      changes_on = 1;
+      change_gap_max = 100;
+      changes_done = 0;
+      generator_mode = 5;
+      fork
+        change_loop();
+      join_none
+      out_mode = 1;
+      out_ready_pct = 40;
+      wait_core(1500);
+      out_mode = 3;
+      wait_core(1500);
+      changes_on = 0;
+      while (change_busy) @(posedge clk_ahb);
+      generator_mode = 0;
+      out_mode = 0;
+      in_gap_pct = 0;
+      in_hole_pct = 0;
+      in_drop_pct = 0;
+      drain();
+      trap_pct = 0;
+      if (changes_done < 10) fail($sformatf("only %0d table changes with trap bits under stalls", changes_done));
+    endtask
+
+    // Context writes that set and clear the trap bit between frames, then under alternating 72/64-byte frames.
+    static task automatic test_trap_tables();
+      int checked_before;
+      int disabled_before;
+      int rewritten_before;
+      int changes;
+      bit [10:0] index;
+      context_t c;
+      real rate;
+      real unused;
+
+      forget_tables();
+      checked_before = wanted_checked;
+      disabled_before = reason_count[REASON_DISABLED];
+      install_trap_set('{11'h4C3, 11'h13C, 11'h7A5, 11'h65A});
+      for (int round = 0; round < 8; round++) begin
+        for (int kind = 0; kind < TRAP_KINDS; kind++) begin
+          index = trap_ctx[kind];
+          if (round % 4 == 3) begin
+            c = random_context(contexts[index].action[0], $urandom_range(1, 0), $urandom_range(3, 0), 9216);
+            c.action[2] = !contexts[index].action[2];
+          end else begin
+            c = contexts[index];
+            c.action[2] = !c.action[2];
+          end
+          install_context(index, c);
+          if (round == 0) table_read(OP_CTX_READ, index, 0);
+          for (int tags = 0; tags <= 2; tags++) begin
+            send(wanted_upstream(trap_session[kind][tags], tags, 64 + 36 * tags, round % 2));
+            send(wanted_downstream(index, tags, 64 + 50 * tags, (round + tags) % 2));
+          end
+        end
+        drain();
+      end
+      wanted_drained("trap bits set and cleared between frames", checked_before, disabled_before);
+
+      // The alternating generator takes the first session and context, of the forwarding kind, whose trap bit is
+      // now changed under full-rate frames.
+      out_mode = 0;
+      in_gap_pct = 0;
+      in_hole_pct = 0;
+      disabled_before = reason_count[REASON_DISABLED];
+      rewritten_before = frames_rewritten;
+      changes = 0;
+      generator_mode = 2;
+      wait_core(100);
+      fork
+        measure(3000, rate, unused);
+        while (changes < 24) begin
+          c = contexts[trap_ctx[0]];
+          c.action[2] = !c.action[2];
+          contexts[trap_ctx[0]] = c;
+          ctx_write(trap_ctx[0], ctx_data(c));
+          changes++;
+          wait_core($urandom_range(120, 0));
+        end
+      join
+      generator_mode = 0;
+      drain();
+      $display("segment rate, alternating frames with the trap bit changed %0d times: %0.2f per 100 cycles", changes,
+               rate);
+      if (reason_count[REASON_DISABLED] == disabled_before || frames_rewritten == rewritten_before)
+        fail("alternating frames with the trap bit changed: not both trapped and rewritten frames left");
+    endtask
+
+    // Single errors on the stored trap bit and the bits around it are corrected; double errors are table errors.
+    static task automatic test_trap_ecc();
+      int checked_before;
+      int disabled_before;
+      bit [127:0] bits;
+      bit [155:0] clean;
+      bit [155:0] words;
+      int flips [$];
+      frame_in f;
+
+      checked_before = wanted_checked;
+      disabled_before = reason_count[REASON_DISABLED];
+      install_trap_set('{11'h7F0, 11'h30F, 11'h4CC, 11'h233});
+
+      // action bits are data bits 13:10 of word 0; 32 to 38 are its check and parity bits
+      flips = '{12, 10, 11, 13, 32, 35, 38};
+      for (int kind = 0; kind < TRAP_KINDS; kind++) begin
+        bits = ctx_data(contexts[trap_ctx[kind]]);
+        for (int k = 0; k < 4; k++) clean[39 * k +: 39] = ctx_encode(bits[32 * k +: 32]);
+        foreach (flips[i]) begin
+          words = clean;
+          words[flips[i]] ^= 1'b1;
+          ctx_write_raw(trap_ctx[kind], words);
+          if (i == 0) table_read(OP_CTX_READ, trap_ctx[kind], 0);
+          for (int tags = 0; tags <= 2; tags++) begin
+            send(wanted_upstream(trap_session[kind][tags], tags, 64 + 40 * tags, tags % 2));
+            send(wanted_downstream(trap_ctx[kind], tags, 100 - 10 * tags, i % 2));
+          end
+          drain();
+        end
+
+        // the trap bit and one more
+        words = clean;
+        words[12] ^= 1'b1;
+        words[kind == 0 ? 3 : kind == 1 ? 10 : kind == 2 ? 33 : 25] ^= 1'b1;
+        ctx_write_raw(trap_ctx[kind], words);
+        for (int tags = 0; tags <= 2; tags++) begin
+          f = upstream_frame(trap_session[kind][tags], tags, 100, 0);
+          f.note = "trap bit and one more inverted";
+          want(f, REASON_TABLE_ERROR, 11'd0);
+          send(f);
+          f = downstream_frame(trap_ctx[kind], tags, 100, 1);
+          f.note = "trap bit and one more inverted";
+          want(f, REASON_TABLE_ERROR, trap_ctx[kind]);
+          send(f);
+        end
+        drain();
+        ctx_write_raw(trap_ctx[kind], clean);
+      end
+
+      // behind a credited mark the corrected trap bit decides the credit
+      for (int kind = 0; kind < 2; kind++) begin
+        bits = ctx_data(contexts[trap_ctx[kind]]);
+        for (int k = 0; k < 4; k++) words[39 * k +: 39] = ctx_encode(bits[32 * k +: 32]);
+        words[12] ^= 1'b1;
+        ctx_write_raw(trap_ctx[kind], words);
+        behind_mark(wanted_upstream(trap_session[kind][2], 2, 100, kind), kind == 0,
+                    kind == 0 ? "trap bit 0 read as 1 and corrected" : "trap bit 1 read as 0 and corrected");
+        for (int k = 0; k < 4; k++) words[39 * k +: 39] = ctx_encode(bits[32 * k +: 32]);
+        ctx_write_raw(trap_ctx[kind], words);
+      end
+      drain();
+      wanted_drained("trap bit single errors", checked_before, disabled_before);
+    endtask
+
+    // Core resets with trapped frames held at the egress by out_ready low, and around a credit return that a
+    // trapped frame does not make.
+    static task automatic test_trap_reset();
+      int checked_before;
+      int disabled_before;
+      int held;
+      int returns;
+      int start;
+      int mark;
+      frame_in f;
+      bit [10:0] indices [TRAP_KINDS];
+
+      checked_before = wanted_checked;
+      disabled_before = reason_count[REASON_DISABLED];
+      indices = '{11'h7FF, 11'h2D2, 11'h52D, 11'h100};
+      settle();
+      forget_tables();
+      install_trap_set(indices);
+      for (int round = 0; round < 3; round++) begin
+        out_mode = 2;
+        for (int i = 0; i < 16; i++) begin
+          f = chance(50) ? upstream_frame(trap_session[(i + 1) % TRAP_KINDS][i % 3], i % 3, 64 + 8 * i, i % 2)
+                         : downstream_frame(trap_ctx[i % TRAP_KINDS], i % 3, 64 + 8 * i, 0);
+          send(f);
+        end
+        held = 0;
+        while (held < 30 + 10 * round) begin
+          @(negedge clk_core);
+          if (out_valid === 1'b1) held++;
+        end
+        #(0.1 * core_period * $urandom_range(9, 1));
+        if (out_valid !== 1'b1) fail("no segment held at the egress before the reset");
+        core_reset(min_reset_ns + core_period * $urandom_range(8, 0));
+        in_queue.delete();
+        in_active = 0;
+        wait_for_init();
+        wait_core(20);
+        out_mode = 0;
+        wait_core(60);
+        wait_ready();
+
+        // empty tables: no key, every context disabled
+        for (int tags = 0; tags <= 2; tags++) begin
+          f = upstream_frame(trap_session[1][tags], tags, 100, 0);
+          f.note = "after the reset, no key";
+          want(f, REASON_UNKNOWN_SESSION, 11'd0);
+          send(f);
+          f = downstream_frame(trap_ctx[1], tags, 100, 1);
+          f.note = "after the reset, context 0";
+          want(f, REASON_DISABLED, trap_ctx[1]);
+          send(f);
+        end
+        drain();
+
+        forget_tables();
+        install_trap_set(indices);
+        out_mode = 1;
+        out_ready_pct = 40;
+        for (int kind = 0; kind < TRAP_KINDS; kind++)
+          for (int tags = 0; tags <= 2; tags++) begin
+            send(wanted_upstream(trap_session[kind][tags], tags, 72 + 64 * tags, kind % 2));
+            send(wanted_downstream(trap_ctx[kind], tags, 64 + 64 * tags, tags % 2));
+          end
+        drain();
+        out_mode = 0;
+      end
+
+      // a trapped 72-byte frame right behind a mark, with a core reset from 3 cycles before to 2 after the edge at
+      // which a strip would return the credit; the five marks after the initialization find exactly four credits
+      for (int offset = -3; offset <= 2; offset++) begin
+        settle();
+        returns = credit_returns;
+        start = in_firsts;
+        send(down_frame(64));
+        send(upstream_frame(trap_session[offset % 2 == 0 ? 1 : 2][0], 0, 72, 0));
+        while (in_firsts < start + 2) @(negedge clk_core);
+        mark = expect_q[expect_q.size() - 2].accept_cycle;
+        if (expect_q[$].accept_cycle != mark + 1) fail("trapped frame not taken right behind its mark");
+        while (core_cycle < mark + RETURN_STAGE_EDGES + offset) @(negedge clk_core);
+        #(0.2 * core_period);
+        returns = credit_returns - returns;
+        core_reset(min_reset_ns);
+        in_queue.delete();
+        in_active = 0;
+        if (!credit_probe_on)
+          credit_checks_skipped++;
+        else if (returns != 0)
+          fail($sformatf("%0d credit returns for a trapped frame before a core reset %0d cycles from the edge",
+                         returns, offset));
+        wait_for_init();
+        wait_ready();
+        forget_tables();
+        install_trap_set(indices);
+        five_marks($sformatf("after a core reset %0d cycles from a trapped frame's edge", offset));
+        send(wanted_upstream(trap_session[1][0], 0, 72, 0));
+        send(wanted_upstream(trap_session[0][0], 0, 72, 1));
+        drain();
+      end
+      wanted_drained("trapped contexts and core resets", checked_before, disabled_before);
+    endtask
+
+    // Trapped frames among alternating 72/64-byte frames: a trapped strip returns no credit, a trapped
+    // downstream frame keeps its mark.
+    static task automatic test_trap_holes();
+      frame_in frames [$];
+      int gaps [$];
+      int low [$];
+      int checked_before;
+      int disabled_before;
+
+      checked_before = wanted_checked;
+      disabled_before = reason_count[REASON_DISABLED];
+      install_trap_set('{11'h6F3, 11'h1CE, 11'h739, 11'h0C6});
+      for (int kind = 0; kind < 8; kind++) begin
+        settle();
+        frames.delete();
+        gaps.delete();
+        case (kind)
+          0: begin
+            add_pairs(frames, 2);
+            frames.push_back(down_frame(64));
+            frames.push_back(wanted_upstream(trap_session[1][0], 0, 72, 0));
+            add_pairs(frames, 2);
+            repeat (2) frames.push_back(down_frame(64));
+          end
+          1: begin
+            frames = '{down_frame(64), wanted_upstream(trap_session[2][0], 0, 72, 1)};
+            add_pairs(frames, 3);
+            repeat (2) frames.push_back(down_frame(64));
+          end
+          2: begin
+            for (int i = 0; i < 4; i++) begin
+              frames.push_back(wanted_downstream(trap_ctx[1], 0, 64, i % 2));
+              frames.push_back(strip_frame(72));
+            end
+            repeat (3) frames.push_back(down_frame(64));
+          end
+          3: begin
+            frames = '{wanted_upstream(trap_session[1][1], 1, 73, 0)};
+            add_pairs(frames, 3);
+            repeat (3) frames.push_back(down_frame(64));
+          end
+          4: begin
+            frames = '{down_frame(64), wanted_upstream(trap_session[1][2], 2, 137, 0)};
+            add_pairs(frames, 2);
+            repeat (3) frames.push_back(down_frame(64));
+          end
+          5: begin
+            for (int i = 0; i < 3; i++) begin
+              frames.push_back(down_frame(64));
+              frames.push_back(wanted_upstream(trap_session[1 + i % 2][0], 0, 72, i % 2));
+            end
+            repeat (2) frames.push_back(down_frame(64));
+          end
+          6: begin
+            for (int i = 0; i < 4; i++) begin
+              frames.push_back(chance(50) ? down_frame(64) : wanted_downstream(trap_ctx[1 + i % 2], 0, 64, 0));
+              frames.push_back(chance(50) ? strip_frame(72) : wanted_upstream(trap_session[1][0], 0, 72, 1));
+            end
+          end
+          default: begin
+            add_pairs(frames, 3);
+            frames.push_back(wanted_downstream(trap_ctx[2], 0, 64, 1));
+            frames.push_back(wanted_upstream(trap_session[1][0], 0, 72, 0));
+            repeat (2) frames.push_back(down_frame(64));
+          end
+        endcase
+        logged_burst(frames, gaps);
+        check_holes($sformatf("trap burst %0d", kind));
+      end
+
+      // long alternating bursts with every third strip trapped and out_ready low for a while, then five marks
+      for (int length = 2; length <= 8; length += 3)
+        for (int offset = 0; offset <= 12; offset += 4) begin
+          settle();
+          frames.delete();
+          gaps.delete();
+          low.delete();
+          for (int i = 0; i < 12; i++) begin
+            frames.push_back(down_frame(64));
+            frames.push_back(i % 3 == 1 ? wanted_upstream(trap_session[1 + i % 2][0], 0, 72, 0) : strip_frame(72));
+          end
+          for (int e = 0; e < length; e++) low.push_back(15 + offset + e);
+          logged_burst(frames, gaps, low);
+          check_recovery($sformatf("alternating frames with trapped strips, out_ready low for %0d cycles from edge %0d",
+                                   length, 15 + offset));
+          five_marks($sformatf("after alternating frames with trapped strips, out_ready low for %0d cycles", length));
+        end
+      wanted_drained("trapped frames among alternating frames", checked_before, disabled_before);
+    endtask
+
     static task automatic finish_run();
       generator_mode = 0;
       changes_on = 0;
@@ -3682,16 +4351,34 @@
       "model": bench::test_model();
       "workload": bench::test_workload();
       "alternating": bench::test_alternating();
-      "stalls": bench::test_stalls();
-      "exceptions": bench::test_exceptions();
-      "tables": bench::test_tables();
-      "ecc": bench::test_ecc();
+      "stalls": begin
+        bench::test_stalls();
+        bench::test_trap_stalls();
+      end
+      "exceptions": begin
+        bench::test_exceptions();
+        bench::test_trap();
+      end
+      "tables": begin
+        bench::test_tables();
+        bench::test_trap_tables();
+      end
+      "ecc": begin
+        bench::test_ecc();
+        bench::test_trap_ecc();
+      end
       "ahb": bench::test_ahb();
-      "reset_core": bench::test_reset_core();
+      "reset_core": begin
+        bench::test_reset_core();
+        bench::test_trap_reset();
+      end
       "reset_ahb": bench::test_reset_ahb();
       "reset_both": bench::test_reset_both();
       "random": bench::test_random();
-      "holes": bench::test_holes();
+      "holes": begin
+        bench::test_holes();
+        bench::test_trap_holes();
+      end
       default: fail($sformatf("no test named %s", test_name));
     endcase
     bench::finish_run();
