--- a/model/eru_model_pkg.sv
+++ b/model/eru_model_pkg.sv
@@ -388,9 +388,10 @@
           context_bits[32 * k +: 32] = word_data;
         end
         c = context_t'(context_bits);
+        tag_out = c.tag_count == 2'd3 ? 2 : int'(c.tag_count);
         if (bad) reason = REASON_TABLE_ERROR;
         else if (!c.action[0]) reason = REASON_DISABLED;
-        else if (frame.dir && p.l3_length > 17'(c.mtu)) reason = REASON_MTU;
+        else if (frame.dir && int'(p.l3_length) + 4 * tag_out > int'(c.mtu)) reason = REASON_MTU;
       end
 
       result.reason = reason;
@@ -409,7 +410,6 @@
       end else begin
         for (int i = 0; i < 6; i++) result.data.push_back(c.peer_mac[47 - 8 * i -: 8]);
         for (int i = 6; i < 12; i++) result.data.push_back(frame.data[i]);
-        tag_out = c.tag_count == 2'd3 ? 2 : int'(c.tag_count);
         if (tag_out >= 1) begin
           push_half(result.data, c.outer_tpid ? 16'h88A8 : 16'h8100);
           push_half(result.data, c.outer_tci);
--- a/tb/eru_tb.sv
+++ b/tb/eru_tb.sv
@@ -188,6 +188,7 @@
 
   expect_entry expect_q[$];
   bit          seen_new[int];
+  bit [3:0]    wanted_reason[int];   // reason a directed frame must leave with, by frame id
 
   // Candidates for a frame whose first segment was accepted at time accepted: a table write that may
   // or may not have taken effect by then gives two.
@@ -558,6 +559,12 @@
       return;
     end
     entry = expect_q.pop_front();
+    if (wanted_reason.exists(entry.source.id)) begin
+      if (seen.reason != wanted_reason[entry.source.id] || seen.host != (wanted_reason[entry.source.id] != REASON_NONE))
+        fail($sformatf("%s: host/reason %0d/%0d, expected %0d/%0d", frame_text(entry.source), seen.host,
+                       seen.reason, wanted_reason[entry.source.id] != REASON_NONE, wanted_reason[entry.source.id]));
+      wanted_reason.delete(entry.source.id);
+    end
     match_old = entry.cand[0].same(seen);
     match_new = entry.cand.size() > 1 && entry.cand[1].same(seen);
     if (!match_old && !match_new) begin
@@ -2344,6 +2351,62 @@
       for (int reason = 0; reason < 8; reason++)
         if (reason_count[reason] == 0) fail($sformatf("no frame left with reason %0d", reason));
     endtask
+    // MTU WITH INSERTED TAGS
+    // Downstream frames one byte under, at and one byte over the MTU, where four bytes count for every tag that
+    // the rewrite inserts and none for a received tag.
+    static function automatic void mtu_frame(bit [10:0] ctx, int tags_in, bit ipv6, int length, int l3_length,
+                                             bit [3:0] reason);
+      frame_in f;
+      frame_result result;
+      f = downstream_frame(ctx, tags_in, length, ipv6, l3_length);
+      f.note = $sformatf("L3 length %0d, %0d received tags", l3_length, tags_in);
+      result = model.process_frame(f, NO_OVERLAY);
+      if (result.reason != reason) fail($sformatf("model: %s gives reason %0d, expected %0d", frame_text(f),
+                                                  result.reason, reason));
+      wanted_reason[f.id] = reason;
+      send(f);
+    endfunction
+
+    static task automatic test_mtu_tags();
+      int mtus [$];
+      int index;
+      int tags_out;
+      int l3_length;
+      int length;
+      bit ipv6;
+      int over_before;
+
+      mtus = '{1500, 46, 9216, 16383};
+      over_before = reason_count[REASON_MTU];
+      index = 0;
+      foreach (mtus[i])
+        for (int tag_count = 0; tag_count <= 3; tag_count++) begin
+          index++;
+          install_context(index, fixed_context(tag_count, $urandom_range(1, 0), $urandom_range(1, 0), mtus[i],
+                                               4'b0001));
+          tags_out = tag_count == 3 ? 2 : tag_count;
+          for (int delta = -1; delta <= 1; delta++)
+            for (int tags_in = 0; tags_in <= 2; tags_in++) begin
+              l3_length = mtus[i] - 4 * tags_out + delta;
+              ipv6 = l3_length >= 40 && (tags_in + delta + tag_count) % 2 == 0;
+              // full packets up to the 1500-byte MTU, cut packets above it
+              length = mtus[i] <= 1500 ? 14 + 4 * tags_in + l3_length : 200 + 64 * tags_in;
+              mtu_frame(11'(index), tags_in, ipv6, length, l3_length, delta > 0 ? REASON_MTU : REASON_NONE);
+            end
+        end
+      drain();
+
+      // a disabled context still wins over the MTU
+      install_context(20, fixed_context(2, 0, 1, 1500, 4'b0000));
+      mtu_frame(11'd20, 0, 0, 1507, 1493, REASON_DISABLED);
+      mtu_frame(11'd20, 1, 1, 1511, 1493, REASON_DISABLED);
+      drain();
+
+      if (wanted_reason.size() != 0) fail($sformatf("%0d directed frames never left", wanted_reason.size()));
+      if (reason_count[REASON_MTU] - over_before != 4 * 4 * 3)
+        fail($sformatf("%0d frames left with the MTU reason, expected 48", reason_count[REASON_MTU] - over_before));
+    endtask
+
     // TABLES
 
     static task automatic test_tables();
@@ -3681,7 +3744,10 @@
       "workload": bench::test_workload();
       "alternating": bench::test_alternating();
       "stalls": bench::test_stalls();
-      "exceptions": bench::test_exceptions();
+      "exceptions": begin
+        bench::test_exceptions();
+        bench::test_mtu_tags();
+      end
       "tables": bench::test_tables();
       "ecc": bench::test_ecc();
       "ahb": bench::test_ahb();
