diff --git a/rtl/eru.sv b/rtl/eru.sv
index 4f2bccb..579bfde 100644
--- a/rtl/eru.sv
+++ b/rtl/eru.sv
@@ -101,6 +101,7 @@ module eru
   logic [127:0]  rdata_xing;
   logic [27:0]   rcheck_xing;
   logic          ready_xing;
+  logic          length_toggle_xing;
 
   // PIPELINE
   dslot_t ing_slot;
@@ -150,7 +151,8 @@ module eru
     .in_ctx    (ing_ctx),
     .in_cmd    (ing_cmd),
     .out_slot  (par_slot),
-    .out_look  (par_look)
+    .out_look  (par_look),
+    .length_toggle_xing (length_toggle_xing)
   );
 
   eru_hash u_hash (
@@ -303,7 +305,8 @@ module eru
     .ack_toggle_xing (ack_toggle_xing),
     .rdata_xing      (rdata_xing),
     .rcheck_xing     (rcheck_xing),
-    .ready_xing      (ready_xing)
+    .ready_xing      (ready_xing),
+    .length_toggle_xing (length_toggle_xing)
   );
 
   // SCAN
diff --git a/rtl/eru_ahb.sv b/rtl/eru_ahb.sv
index 08248f8..6d64a96 100644
--- a/rtl/eru_ahb.sv
+++ b/rtl/eru_ahb.sv
@@ -29,7 +29,8 @@ module eru_ahb (
   input  logic         ack_toggle_xing,
   input  logic [127:0] rdata_xing,
   input  logic [27:0]  rcheck_xing,
-  input  logic         ready_xing
+  input  logic         ready_xing,
+  input  logic         length_toggle_xing
 );
 
   // REGISTER MAP (word offsets)
@@ -56,14 +57,17 @@ module eru_ahb (
   logic       ack_arrived;
   logic [1:0] reset_hold;      // cycles left since an AHB reset
   logic       bus_quiet;
+  logic       length_sync;
+  logic       length_seen;
+  logic       length_arrived;
 
   eru_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_sync (
     .clk      (clk),
     .rst      (core_rst),
-    .data_in  ({ack_toggle_xing, ready_xing}),
-    .data_out ({ack_sync, ready_sync})
+    .data_in  ({length_toggle_xing, ack_toggle_xing, ready_xing}),
+    .data_out ({length_sync, ack_sync, ready_sync})
   );
 
   assign bus_quiet = hresetn & (reset_hold == 2'd0);
@@ -80,6 +84,18 @@ module eru_ahb (
   assign ready = ready_sync & ~core_rst;
   assign ack_arrived = ack_sync ^ ack_seen;
 
+  // The length toggle is masked by the core reset as the acknowledge is. It is not held
+  // during an AHB reset, so a change that arrives then is lost.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      length_seen <= 1'b0;
+    end else begin
+      length_seen <= length_sync;
+    end
+  end
+
+  assign length_arrived = (length_sync ^ length_seen) & ~core_rst;
+
   // ADDRESS AND DATA PHASE
   // A command write is refused in its address phase, from the state it then finds.
   logic       transfer;
@@ -149,6 +165,7 @@ module eru_ahb (
   // ABORTED within three cycles of an AHB reset.
   logic       aborted;
   logic       refused;
+  logic       length_error;
   logic       status_write;
   logic       abort_event;
 
@@ -159,6 +176,7 @@ module eru_ahb (
     if (!hresetn) begin
       aborted <= 1'b0;
       refused <= 1'b0;
+      length_error <= 1'b0;
       reset_hold <= 2'd3;
     end else begin
       if (reset_hold != 2'd0) begin
@@ -174,6 +192,11 @@ module eru_ahb (
       end else if (status_write & hwdata[3]) begin
         refused <= 1'b0;
       end
+      if (length_arrived) begin
+        length_error <= 1'b1;
+      end else if (status_write & hwdata[5]) begin
+        length_error <= 1'b0;
+      end
     end
   end
 
@@ -223,7 +246,7 @@ module eru_ahb (
   always_comb begin
     register_value = '0;
     if (data_word == WORD_STATUS) begin
-      register_value = {28'd0, refused, aborted, pending, ready};
+      register_value = {26'd0, length_error, 1'b0, refused, aborted, pending, ready};
     end
     if (data_word >= WORD_WDATA0 && data_word <= WORD_WDATA3) begin
       register_value = wdata[data_word[1:0]];
diff --git a/rtl/eru_parser.sv b/rtl/eru_parser.sv
index 6064bd3..033c98d 100644
--- a/rtl/eru_parser.sv
+++ b/rtl/eru_parser.sv
@@ -1,4 +1,4 @@
-// Two-stage parser of the first segment: tags, PPPoE header, L3 length, checks and key fields.
+// Two-stage parser: tags, PPPoE header, L3 length, checks, key fields and the PPPoE length check.
 module eru_parser
   import eru_pkg::*;
 (
@@ -11,7 +11,8 @@ module eru_parser
   input  logic [10:0]  in_ctx,
   input  logic         in_cmd,
   output dslot_t       out_slot,
-  output look_t        out_look
+  output look_t        out_look,
+  output logic         length_toggle_xing
 );
 
   localparam int GROUP_W = 64;
@@ -297,6 +298,78 @@ module eru_parser
 
   assign p2 = p2_bits;
 
+  // PPPoE LENGTH CHECK
+  // The frame length less one is {full segments before the last, ~empty}, so the expected
+  // length less one is split alike: its segment part counts down once per segment and its
+  // low six bits wait for the last segment.
+  logic [15:0] pppoe_length;
+  logic [16:0] expected_less_one;
+  logic        length_armed_q;      // an upstream session frame is being compared
+  logic        length_over_q;       // the frame has more segments than its PPPoE length allows
+  logic [7:0]  length_segments_q;   // segments still due before the last one
+  logic [5:0]  length_tail_q;
+  logic        length_armed;
+  logic        length_over;
+  logic [7:0]  length_segments;
+  logic [5:0]  length_tail;
+  logic        length_bad;
+  logic        length_event;
+
+  always_comb begin
+    case (p1.tag_count)
+      2'd2: pppoe_length = word_at(p1.data, 26);
+      2'd1: pppoe_length = word_at(p1.data, 22);
+      default: pppoe_length = word_at(p1.data, 18);
+    endcase
+  end
+
+  assign expected_less_one = 17'(pppoe_length) + 17'(tag_bytes) + 17'd19;
+  assign length_armed = p1.sop ? upstream & fixed_ok & ~too_short : length_armed_q;
+  assign length_over = p1.sop ? |expected_less_one[16:14] : length_over_q;
+  assign length_segments = p1.sop ? expected_less_one[13:6] : length_segments_q;
+  assign length_tail = p1.sop ? expected_less_one[5:0] : length_tail_q;
+
+  // A one-segment frame may carry padding, so only a shortfall counts there.
+  assign length_bad = length_over | (length_segments != 8'd0)
+                    | (p1.sop ? length_tail > ~p1.empty : length_tail != ~p1.empty);
+  assign length_event = advance & p1_valid & p1.eop & length_armed & length_bad;
+
+  always_ff @(posedge p2_gclk[0]) begin
+    if (rst) begin
+      length_armed_q <= 1'b0;
+    end else if (p1_valid) begin
+      length_armed_q <= length_armed & ~p1.eop;
+      length_over_q <= length_over | (length_segments == 8'd0);
+      length_segments_q <= length_segments - 8'd1;
+      length_tail_q <= length_tail;
+    end
+  end
+
+  // LENGTH EVENT CROSSING
+  // Each level of the toggle is held for eight cycles, so that the clk_ahb side samples every
+  // change. Events in the meantime wait and share the next change.
+  logic       length_waiting;
+  logic [2:0] length_hold;
+  logic       length_send;
+
+  assign length_send = (length_event | length_waiting) & (length_hold == 3'd0);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      length_toggle_xing <= 1'b0;
+      length_waiting <= 1'b0;
+      length_hold <= 3'd0;
+    end else begin
+      if (length_send) begin
+        length_toggle_xing <= ~length_toggle_xing;
+        length_hold <= 3'd7;
+      end else if (length_hold != 3'd0) begin
+        length_hold <= length_hold - 3'd1;
+      end
+      length_waiting <= (length_waiting | length_event) & ~length_send;
+    end
+  end
+
   // OUTPUTS
   always_comb begin
     out_slot.seg.valid = p2_valid;
