--- a/model/eru_model_pkg.sv
+++ b/model/eru_model_pkg.sv
@@ -275,6 +275,21 @@
     return p;
   endfunction
 
+  // PPPoE length check: an upstream frame past the too-short and fixed-field checks disagrees when the bytes from
+  // the PPP protocol on differ from its PPPoE length. A one-segment frame may carry more, as padding.
+  function automatic bit length_disagrees(bit dir, const ref byte unsigned data[$]);
+    parse_t p;
+    int payload;
+    int pppoe_length;
+    if (dir) return 0;
+    p = parse_frame(dir, data);
+    if (p.length < p.required || p.fixed_bad) return 0;
+    payload = p.length - (20 + 4 * p.tags);
+    pppoe_length = int'(half_at(data, 18 + 4 * p.tags));
+    if (p.length <= 64) return payload < pppoe_length;
+    return payload != pppoe_length;
+  endfunction
+
   function automatic void push_half(ref byte unsigned data[$], input bit [15:0] value);
     data.push_back(value[15:8]);
     data.push_back(value[7:0]);
--- a/tb/eru_tb.sv
+++ b/tb/eru_tb.sv
@@ -38,6 +38,7 @@
   localparam int COMMAND_AHB_CYCLES = 8;
   // The core reset is asynchronous, so a few clk_ahb edges pass before the AHB side can refuse commands.
   localparam int RESET_TOLERANCE_AHB = 4;
+  localparam int LENGTH_WINDOW_AHB = 8;    // a frame's window to set STATUS.LENGTH ends this long after it left
 
   localparam bit [15:0] A_STATUS = 16'h00;
   localparam bit [15:0] A_COMMAND = 16'h04;
@@ -179,11 +180,23 @@
   command_record history[$];
   int command_count = 0;
 
+  // A frame that fails the PPPoE length check sets STATUS.LENGTH at one clk_ahb edge of its window.
+  class length_event;
+    int open_edge;               // first edge that may set the flag
+    int close_edge = -1;         // last one, -1 until the frame has left
+    bit optional = 0;            // a reset met the window, so the frame may or may not set the flag
+  endclass
+
+  length_event length_events[$];
+  int          length_clears[$];  // edges of clears, in order: a clear at edge c undoes every set before c
+  int          length_failures = 0;
+
   class expect_entry;
     frame_result cand[$];
     int          record_id;
     int          accept_cycle;
     frame_in     source;
+    length_event length_window;
   endclass
 
   expect_entry expect_q[$];
@@ -450,6 +463,7 @@
       accept_strip.push_back(strip);
     end
     if (in_segment == in_segments) begin
+      if (length_disagrees(in_frame.dir, in_frame.data) && expect_q.size() > 0) length_frame_accepted(expect_q[$]);
       in_active = 0;
       in_segment = 0;
       in_gap_left = chance(in_gap_pct) ? $urandom_range(4, 1) : 0;
@@ -618,6 +632,7 @@
     end
     if (out_eop) begin
       out_in_frame = 0;
+      if (expect_q.size() > 0 && expect_q[0].length_window != null) length_frame_left(expect_q[0].length_window);
       frame_left();
     end
   endfunction
@@ -861,6 +876,101 @@
   int         commands_refused = 0;
   int         commands_aborted = 0;
 
+  // PPPOE LENGTH FLAG
+  // Edges count clk_ahb rising edges. A read whose address phase is at edge A shows the flag after edge A, and a
+  // clearing write whose address phase is at edge A clears it at edge A + 1, where a set at the same edge wins.
+  function automatic void length_frame_accepted(expect_entry entry);
+    length_event window;
+    window = new();
+    window.open_edge = ahb_edge_at_core_edge + 1;
+    window.optional = !ahb_hresetn;
+    length_events.push_back(window);
+    entry.length_window = window;
+    length_failures++;
+  endfunction
+
+  function automatic void length_frame_left(length_event window);
+    window.close_edge = ahb_edge_at_core_edge + LENGTH_WINDOW_AHB;
+    length_prune();
+  endfunction
+
+  function automatic void length_seen_set(int edge_index);
+    length_event window;
+    window = new();
+    window.open_edge = edge_index;
+    window.close_edge = edge_index;
+    length_events.push_back(window);
+    length_prune();
+  endfunction
+
+  function automatic void length_clear(int edge_index);
+    length_clears.push_back(edge_index);
+    length_prune();
+  endfunction
+
+  // Windows still open at edge edge_index may or may not set the flag.
+  function automatic void length_reset_met(int edge_index);
+    foreach (length_events[i])
+      if (length_events[i].close_edge < 0 || length_events[i].close_edge >= edge_index) length_events[i].optional = 1;
+  endfunction
+
+  // Frames that a core reset discarded never leave; their windows end with the reset.
+  function automatic void length_reset_rose();
+    foreach (length_events[i])
+      if (length_events[i].close_edge < 0) length_events[i].close_edge = ahb_edge + LENGTH_WINDOW_AHB;
+  endfunction
+
+  function automatic bit length_cleared_between(int after_edge, int last_edge);
+    foreach (length_clears[i]) if (length_clears[i] > after_edge && length_clears[i] <= last_edge) return 1;
+    return 0;
+  endfunction
+
+  // Values STATUS.LENGTH may show after edge edge_index.
+  function automatic void length_allowed(int edge_index, output bit can0, output bit can1);
+    length_event window;
+    int latest;
+    can0 = 1;
+    can1 = 0;
+    foreach (length_events[i]) begin
+      window = length_events[i];
+      if (window.open_edge > edge_index) continue;
+      latest = window.close_edge < 0 || window.close_edge > edge_index ? edge_index : window.close_edge;
+      if (!length_cleared_between(latest, edge_index)) can1 = 1;
+      if (!window.optional && window.close_edge >= 0 && window.close_edge <= edge_index
+          && !length_cleared_between(window.open_edge, edge_index))
+        can0 = 0;
+    end
+  endfunction
+
+  // Drops windows that a later clear has ended for certain, and of the windows closed before the current edge
+  // keeps only the latest to open and the latest to close, which decide every later read. Clears that no window
+  // reaches go too.
+  function automatic void length_prune();
+    length_event kept [$];
+    length_event latest_open;
+    length_event latest_close;
+    int last_clear;
+    int first_open;
+    last_clear = length_clears.size() > 0 ? length_clears[$] : -1;
+    latest_open = null;
+    latest_close = null;
+    foreach (length_events[i]) begin
+      if (length_events[i].close_edge >= 0 && length_events[i].close_edge < last_clear) continue;
+      if (length_events[i].close_edge >= 0 && length_events[i].close_edge < ahb_edge) begin
+        if (!length_events[i].optional && (latest_open == null || length_events[i].open_edge > latest_open.open_edge))
+          latest_open = length_events[i];
+        if (latest_close == null || length_events[i].close_edge > latest_close.close_edge)
+          latest_close = length_events[i];
+      end else kept.push_back(length_events[i]);
+    end
+    if (latest_open != null) kept.push_back(latest_open);
+    if (latest_close != null && latest_close != latest_open) kept.push_back(latest_close);
+    length_events = kept;
+    first_open = ahb_edge + 1;
+    foreach (length_events[i]) if (length_events[i].open_edge < first_open) first_open = length_events[i].open_edge;
+    while (length_clears.size() > 0 && length_clears[0] <= first_open) void'(length_clears.pop_front());
+  endfunction
+
   function automatic bit [155:0] read_value(table_model table_state, command_state c);
     bit [127:0] data;
     bit [27:0] check;
@@ -963,7 +1073,7 @@
 
   function automatic void status_read(ahb_txn t);
     bit [31:0] status;
-    bit r0, r1, p0, p1, a0, a1;
+    bit r0, r1, p0, p1, a0, a1, l0, l1;
     bit aborted_clear_before;
     status = t.rdata;
     ready_allowed(t.addr_edge, r0, r1);
@@ -981,7 +1091,11 @@
     if (command_valid && command.reset_hit) a1 = 1;
     if (status[2] ? !a1 : !a0) fail($sformatf("STATUS.ABORTED reads %b", status[2]));
     if (status[3] != reg_refused) fail($sformatf("STATUS.REFUSED reads %b, expected %b", status[3], reg_refused));
-    if (status[31:4] != 0) fail($sformatf("STATUS reserved bits read %h", status[31:4]));
+    length_allowed(t.addr_edge, l0, l1);
+    if (status[5] ? !l1 : !l0) fail($sformatf("STATUS.LENGTH reads %b", status[5]));
+    if (status[5]) length_seen_set(t.addr_edge);
+    if ({status[31:6], status[4]} != 0)
+      fail($sformatf("STATUS reserved bits read %h", {status[31:6], 1'b0, status[4]}));
 
     aborted_clear_before = aborted_can0 && !aborted_can1;
     if (command_valid && status[1] && command.ahb_reset_seen) command.pending_after_ahb_reset = 1;
@@ -1099,6 +1213,7 @@
             aborted_can1 = 0;
           end
           if (t.wdata[3]) reg_refused = 0;
+          if (t.wdata[5]) length_clear(t.addr_edge + 1);
         end
         A_WDATA, A_WDATA + 4, A_WDATA + 8, A_WDATA + 12: reg_wdata[(address - A_WDATA) / 4] = t.wdata;
         A_WCHECK: reg_wcheck = t.wdata[27:0];
@@ -1123,6 +1238,7 @@
   endfunction
 
   function automatic void ahb_reset_asserted();
+    length_reset_met(ahb_edge + 1);
     reg_wdata = '{default: '0};
     reg_wcheck = '0;
     reg_refused = 0;
@@ -1140,6 +1256,7 @@
   // Both resets together: when the AHB reset outlasts the time a core reset needs to drop the command,
   // the slave ends with no command and no ABORTED.
   function automatic void ahb_reset_released();
+    length_clear(ahb_edge + 1);
     if (command_valid && command.reset_hit && ahb_edge + 1 > command.reset_fall_edge + RESET_TOLERANCE_AHB
         && ahb_edge + 1 > command.accept_edge + RESET_TOLERANCE_AHB) begin
       command_valid = 0;
@@ -1177,11 +1294,13 @@
     end
     history.delete();
     model.clear();
+    length_reset_met(ahb_edge + 1);
   endfunction
 
   function automatic void core_reset_rose();
     reset_released = 1;
     reset_rise_cycle = core_cycle;
+    length_reset_rose();
   endfunction
 
   // TABLE ACCESS REQUESTS
@@ -1233,6 +1352,7 @@
                                    // 5 minimum, 6 back-to-back 64, 7 random lengths
   bit  generator_toggle = 0;
   int  generator_depth = 4;
+  bit  lengths_exact = 0;          // upstream frames carry their true PPPoE length
 
   // TABLE CHANGES UNDER TRAFFIC
   bit changes_on = 0;
@@ -1677,7 +1797,7 @@
       f.data.push_back(8'h00);
       add_half(f.data, s.session);
       pppoe_length = 16'(length - f.data.size() - 2);
-      add_half(f.data, $urandom_range(3, 0) == 0 ? 16'($urandom()) : pppoe_length);
+      add_half(f.data, $urandom_range(3, 0) == 0 && !lengths_exact ? 16'($urandom()) : pppoe_length);
       add_half(f.data, ipv6 ? 16'h0057 : 16'h0021);
       add_l3(f.data, length, ipv6, l3_length);
       return f;
@@ -2813,6 +2933,351 @@
       drain();
     endtask
 
+    // PPPOE LENGTH FLAG
+    // An upstream frame with the given PPPoE length, and the bytes from the PPP protocol on filling it to length.
+    static function automatic frame_in length_frame(session_t s, int tags, int length, int pppoe_length, bit ipv6);
+      frame_in f;
+      f = upstream_frame(s, tags, length, ipv6);
+      set_half(f, 18 + 4 * tags, 16'(pppoe_length));
+      return f;
+    endfunction
+
+    static task automatic length_status(output bit value);
+      bit [31:0] status;
+      ahb_read(A_STATUS, status);
+      value = status[5];
+    endtask
+
+    // One frame through an idle pipeline, then STATUS.LENGTH once its setting window has passed; a set flag is
+    // cleared again.
+    static task automatic length_case(frame_in f, bit disagree, string what);
+      bit value;
+      f.note = what;
+      if (length_disagrees(f.dir, f.data) != disagree)
+        fail($sformatf("model: %s %s the PPPoE length check", frame_text(f), disagree ? "passes" : "fails"));
+      send(f);
+      drain();
+      wait_ahb(LENGTH_WINDOW_AHB + 1);
+      length_status(value);
+      if (value != disagree)
+        fail($sformatf("%s: STATUS.LENGTH reads %b after the frame's setting window", frame_text(f), value));
+      if (value) begin
+        ahb_write(A_STATUS, 32'h0000_0020);
+        length_status(value);
+        if (value) fail("STATUS.LENGTH still set after writing 1 to it");
+      end
+    endtask
+
+    static task automatic test_length_flag();
+      session_t s [4];
+      session_t unknown;
+      frame_in f;
+      int lengths [$];
+      int payload;
+      bit value;
+      bit set_before;
+      bit set_after;
+      bit order_bad;
+      int hits;
+      string pattern;
+      ahb_txn list [$];
+
+      install_context(1, fixed_context(2, 0, 1, 9216, 4'b0001));
+      install_context(2, fixed_context(0, 0, 0, 9216, 4'b0000));
+      s[0] = new_session(0, 11'd1);
+      s[1] = new_session(0, 11'd2);
+      s[2] = new_session(0, 11'd1);
+      s[3] = new_session(2, 11'd1);
+      for (int i = 0; i < 4; i++) install_session(s[i]);
+      key_write_raw(s[2].bucket, s[2].way, key_encode(session_key(s[2])) ^ 108'h11);
+      unknown = unknown_session();
+      unknown.outer_vid = 0;
+      unknown.inner_vid = 0;
+      length_status(value);
+      if (value) fail("STATUS.LENGTH set after the resets");
+
+      // agreeing and disagreeing lengths on both sides of the one-segment limit
+      lengths = '{40, 63, 64, 65, 66, 127, 128, 129, 1500};
+      for (int tags = 0; tags <= 2; tags++) begin
+        for (int ipv6 = 0; ipv6 <= 1; ipv6++) begin
+          foreach (lengths[i]) begin
+            payload = lengths[i] - 20 - 4 * tags;
+            length_case(length_frame(s[0], tags, lengths[i], payload, ipv6), 0, "PPPoE length equal");
+            length_case(length_frame(s[0], tags, lengths[i], payload + 1, ipv6), 1, "PPPoE length 1 over");
+            length_case(length_frame(s[0], tags, lengths[i], payload - 1, ipv6), lengths[i] > 64,
+                        "PPPoE length 1 under");
+          end
+          length_case(length_frame(s[0], tags, 64, 0, ipv6), 0, "PPPoE length 0, one segment");
+          length_case(length_frame(s[0], tags, 300, 0, ipv6), 1, "PPPoE length 0");
+          length_case(length_frame(s[0], tags, 300, 16'hFFFF, ipv6), 1, "PPPoE length ffff");
+        end
+        // shortest IPv4 frame that is compared
+        length_case(length_frame(s[0], tags, 26 + 4 * tags, 6, 0), 0, "shortest, equal");
+        length_case(length_frame(s[0], tags, 26 + 4 * tags, 7, 0), 1, "shortest, 1 over");
+        length_case(length_frame(s[0], tags, 46, 200, 0), 1, "cut short");
+
+        // every outcome after the fixed fields is compared
+        length_case(length_frame(unknown, tags, 90, 71 - 4 * tags, 1), 1, "unknown session");
+        length_case(length_frame(unknown, tags, 90, 70 - 4 * tags, 1), 0, "unknown session, equal");
+        length_case(length_frame(s[1], tags, 120, 99 - 4 * tags, 0), 1, "disabled");
+        length_case(length_frame(s[2], tags, 120, 101 - 4 * tags, 0), 1, "table error");
+        length_case(length_frame(s[3], 2, 200, 179 - 8, 1), 1, "two VIDs");
+        f = length_frame(s[0], tags, 80, 59 - 4 * tags, 0);
+        set_half(f, 20 + 4 * tags, 16'hC021);
+        length_case(f, 1, "not IP");
+        f = length_frame(s[0], tags, 60, 20, 0);
+        set_half(f, 20 + 4 * tags, 16'h8021);
+        length_case(f, 0, "not IP, one segment, padded");
+
+        // too short and fixed field errors are not compared
+        length_case(length_frame(s[0], tags, 25 + 4 * tags, 200, 0), 0, "too short");
+        length_case(length_frame(s[0], tags, 22 + 4 * tags, 200, 0), 0, "too short, header only");
+        f = length_frame(s[0], tags, 100, 3, 0);
+        f.data[14 + 4 * tags] = 8'h10;
+        length_case(f, 0, "version and type");
+        f = length_frame(s[0], tags, 100, 3, 1);
+        f.data[15 + 4 * tags] = 8'h09;
+        length_case(f, 0, "code");
+        f = length_frame(s[0], tags, 100, 3, 0);
+        set_half(f, 12 + 4 * tags, 16'h8863);
+        length_case(f, 0, "discovery EtherType");
+        f = downstream_frame(11'd1, tags, 100, 0);
+        set_half(f, 18 + 4 * tags, 16'h0003);
+        length_case(f, 0, "downstream");
+      end
+      f = new_frame(0, 11'd0);
+      for (int i = 0; i < 12; i++) f.data.push_back(8'($urandom()));
+      for (int i = 0; i < 3; i++) add_tag(f.data, 12'd0);
+      add_half(f.data, 16'h8864);
+      f.data.push_back(8'h11);
+      f.data.push_back(8'h00);
+      add_half(f.data, s[0].session);
+      add_half(f.data, 16'd3);
+      add_half(f.data, 16'h0021);
+      add_l3(f.data, 120, 0, -1);
+      length_case(f, 0, "three tags");
+
+      // sticky over later agreeing frames, cleared only by writing 1 to it
+      lengths_exact = 1;
+      send(length_frame(s[0], 1, 400, 3, 1));
+      for (int i = 0; i < 40; i++) send(random_frame(20, 600, 70));
+      drain();
+      wait_ahb(LENGTH_WINDOW_AHB + 1);
+      length_status(value);
+      if (!value) fail("STATUS.LENGTH not set, or not kept, over later agreeing frames");
+      ahb_write(A_STATUS, 32'hFFFF_FFDF);
+      ahb_write(A_STATUS, 32'h0000_0000);
+      length_status(value);
+      if (!value) fail("STATUS.LENGTH cleared by a write of 0 to it");
+      ahb_write(A_STATUS, 32'h0000_0020);
+      length_status(value);
+      if (value) fail("STATUS.LENGTH not cleared by writing 1 to it");
+      for (int i = 0; i < 40; i++) send(random_frame(20, 600, 70));
+      drain();
+      wait_ahb(LENGTH_WINDOW_AHB + 1);
+      length_status(value);
+      if (value) fail("STATUS.LENGTH set by agreeing frames");
+
+      // back-to-back disagreeing frames with clears among them: the frames after the last clear set the flag
+      out_mode = 1;
+      out_ready_pct = 60;
+      for (int i = 0; i < 40; i++) send(length_frame(s[0], 0, 64 + 8 * (i % 3), 200, i % 2));
+      while (in_queue.size() > 10) begin
+        wait_ahb($urandom_range(4, 1));
+        ahb_write(A_STATUS, 32'h0000_0020);
+      end
+      drain();
+      out_mode = 0;
+      wait_ahb(LENGTH_WINDOW_AHB + 1);
+      length_status(value);
+      if (!value) fail("STATUS.LENGTH not set by the disagreeing frames after the last clear");
+      ahb_write(A_STATUS, 32'h0000_0020);
+
+      // two disagreeing frames one or two cycles apart at every phase of the clocks: the flag is set
+      for (int phase = 0; phase < 5; phase++)
+        for (int gap = 0; gap <= 1; gap++) begin
+          drain();
+          wait_ahb(LENGTH_WINDOW_AHB + 4);
+          f = length_frame(s[0], 0, 64, 50, 1);
+          gap_after[f.id] = gap;
+          do begin
+            @(posedge clk_core);
+            #(0.25 * core_period);
+          end while (core_cycle % 5 != phase);
+          send(f);
+          send(length_frame(s[0], 1, 64, 50, 0));
+          drain();
+          wait_ahb(LENGTH_WINDOW_AHB + 1);
+          length_status(value);
+          if (!value)
+            fail($sformatf("STATUS.LENGTH not set by two disagreeing frames with %0d idle cycles between them", gap));
+          ahb_write(A_STATUS, 32'h0000_0020);
+        end
+
+      // A clearing write swept over the setting window of one frame, one clk_ahb cycle a step, with STATUS read in
+      // all the other cycles. The frame and the transfers start at the same phase of both clocks each time, so the
+      // step where the flag reads 0 before the write and 1 right after it is the set in the cycle of the clear.
+      hits = 0;
+      for (int step = 1; step <= 24; step++) begin
+        drain();
+        wait_ahb(LENGTH_WINDOW_AHB + 4);
+        length_status(value);
+        if (value) fail("STATUS.LENGTH set before the sweep step");
+        list.delete();
+        for (int i = 0; i < 30; i++)
+          list.push_back(i == step ? make_write(A_STATUS, 32'h0000_0020) : make_read(A_STATUS));
+        do begin
+          @(posedge clk_core);
+          #(0.25 * core_period);
+        end while (core_cycle % 5 != 0);
+        send(length_frame(s[0], 0, 64, 45, 0));
+        foreach (list[i]) ahb_queue.push_back(list[i]);
+        foreach (list[i]) while (!list[i].done) @(posedge clk_ahb);
+
+        // one set in the frame's window, and none after a clear that came after it
+        pattern = "";
+        set_before = 0;
+        set_after = 0;
+        order_bad = 0;
+        foreach (list[i]) begin
+          if (list[i].addr_edge != list[0].addr_edge + i) order_bad = 1;
+          pattern = {pattern, i == step ? "w" : list[i].rdata[5] ? "1" : "0"};
+          if (i < step) begin
+            if (set_before && !list[i].rdata[5]) order_bad = 1;
+            set_before |= list[i].rdata[5];
+          end else if (i > step) begin
+            if (set_after && !list[i].rdata[5]) order_bad = 1;
+            set_after |= list[i].rdata[5];
+          end
+        end
+        $display("length sweep step %2d: %s", step, pattern);
+        if (order_bad || (set_before && set_after))
+          fail($sformatf("sweep step %0d: STATUS.LENGTH reads %s around one frame and a clear at w", step, pattern));
+        if (!list[step - 1].rdata[5] && list[step + 1].rdata[5]) hits++;
+        drain();
+        wait_ahb(LENGTH_WINDOW_AHB + 1);
+        length_status(value);
+        if (value) ahb_write(A_STATUS, 32'h0000_0020);
+      end
+      if (hits == 0) fail("no sweep step set STATUS.LENGTH in the cycle of the clearing write");
+      lengths_exact = 0;
+    endtask
+
+    // CORE AND AHB RESETS WITH THE LENGTH FLAG
+    // Holds rst_core_n low for the minimum length and reads STATUS in the first clk_ahb cycle after it rises.
+    static task automatic core_reset_first_read(output bit value);
+      ahb_txn t;
+      int rise_edge;
+      rst_core_n = 0;
+      core_reset_fell();
+      #(min_reset_ns);
+      @(posedge clk_ahb);
+      #(ahb_period / 4.0);
+      t = make_read(A_STATUS);
+      ahb_queue.push_back(t);
+      rst_core_n = 1;
+      core_reset_rose();
+      rise_edge = ahb_edge;
+      while (!t.done) @(posedge clk_ahb);
+      if (t.addr_edge != rise_edge + 1) fail("the STATUS read was not in the first cycle after rst_core_n rose");
+      value = t.rdata[5];
+    endtask
+
+    static task automatic ahb_reset_first_read(int cycles, output bit value);
+      ahb_txn t;
+      ahb_reset_request = cycles;
+      while (ahb_hresetn) @(posedge clk_ahb);
+      t = make_read(A_STATUS);
+      ahb_queue.push_back(t);
+      while (!t.done) @(posedge clk_ahb);
+      if (t.addr_edge - ahb_reset_release_edge != 1)
+        fail("the STATUS read was not in the first cycle after ahb_hresetn rose");
+      value = t.rdata[5];
+    endtask
+
+    // Clears the flag, sets it with one disagreeing frame among the traffic and waits until STATUS shows it.
+    static task automatic length_set_in_traffic();
+      bit value;
+      int polls;
+      ahb_write(A_STATUS, 32'h0000_0020);
+      send(length_frame(sessions[0], 2, 150, 7, 0));
+      polls = 0;
+      do begin
+        wait_ahb(4);
+        length_status(value);
+        polls++;
+      end while (!value && polls < 400);
+      if (!value) fail("STATUS.LENGTH not set by a disagreeing frame among the traffic");
+    endtask
+
+    static task automatic test_length_resets();
+      bit value;
+
+      install_set(8, 16);
+      lengths_exact = 1;
+      generator_mode = 7;
+      out_mode = 1;
+      out_ready_pct = 70;
+      in_gap_pct = 10;
+
+      // rst_core_n alone: the flag keeps its value, set or clear, and the crossing works after it
+      for (int i = 0; i < 4; i++) begin
+        if (i % 2 == 0) length_set_in_traffic();
+        else ahb_write(A_STATUS, 32'h0000_0020);
+        wait_core($urandom_range(300, 50));
+        #(0.1 * core_period * $urandom_range(9, 0));
+        core_reset_first_read(value);
+        if (value != (i % 2 == 0))
+          fail($sformatf("STATUS.LENGTH reads %b in the first cycle after a core reset, expected %b", value,
+                         i % 2 == 0));
+        wait_for_init();
+        wait_ready();
+        length_status(value);
+        if (value != (i % 2 == 0)) fail($sformatf("STATUS.LENGTH reads %b after the table initialization", value));
+        forget_tables();
+        install_set(4, 8);
+        wait_core(200);
+        length_status(value);
+        if (value != (i % 2 == 0)) fail($sformatf("STATUS.LENGTH reads %b after agreeing traffic", value));
+        length_set_in_traffic();
+        if (i % 2 == 1) ahb_write(A_STATUS, 32'h0000_0020);
+      end
+
+      // ahb_hresetn alone: the flag clears, later agreeing frames leave it clear and a disagreeing one sets it
+      for (int i = 0; i < 4; i++) begin
+        if (i % 2 == 0) length_set_in_traffic();
+        else ahb_write(A_STATUS, 32'h0000_0020);
+        wait_core($urandom_range(300, 50));
+        ahb_reset_first_read($urandom_range(4, 2), value);
+        if (value) fail("STATUS.LENGTH set in the first cycle after an AHB reset");
+        wait_core(300);
+        length_status(value);
+        if (value) fail("STATUS.LENGTH set by agreeing traffic after an AHB reset");
+        length_set_in_traffic();
+      end
+
+      // both kinds among disagreeing traffic, where the bench allows either value for the frames that met them
+      lengths_exact = 0;
+      for (int i = 0; i < 4; i++) begin
+        wait_core($urandom_range(300, 50));
+        if (i % 2 == 0) ahb_reset_first_read(2, value);
+        else begin
+          core_reset_first_read(value);
+          wait_for_init();
+          wait_ready();
+          forget_tables();
+          install_set(4, 8);
+        end
+        ahb_write(A_STATUS, 32'h0000_0020);
+      end
+      generator_mode = 0;
+      out_mode = 0;
+      drain();
+      wait_ahb(LENGTH_WINDOW_AHB + 1);
+      length_status(value);
+      $display("upstream frames that failed the PPPoE length check: %0d", length_failures);
+    endtask
+
     // RESETS
     // An AHB reset, optionally with a core reset falling at the same time, and transfers queued during it
     // that the slave must take from the first cycle after ahb_hresetn rises.
@@ -3684,9 +4149,15 @@
       "exceptions": bench::test_exceptions();
       "tables": bench::test_tables();
       "ecc": bench::test_ecc();
-      "ahb": bench::test_ahb();
+      "ahb": begin
+        bench::test_length_flag();
+        bench::test_ahb();
+      end
       "reset_core": bench::test_reset_core();
-      "reset_ahb": bench::test_reset_ahb();
+      "reset_ahb": begin
+        bench::test_reset_ahb();
+        bench::test_length_resets();
+      end
       "reset_both": bench::test_reset_both();
       "random": bench::test_random();
       "holes": bench::test_holes();
