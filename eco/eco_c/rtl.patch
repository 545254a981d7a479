--- a/rtl/eru_pkg.sv
+++ b/rtl/eru_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [3:0] REASON_FIXED_FIELD = 4'd4;
   localparam logic [3:0] REASON_TOO_SHORT = 4'd5;
   localparam logic [3:0] REASON_TABLE_ECC = 4'd6;
-  localparam logic [3:0] REASON_DISABLED = 4'd7;
+  localparam logic [3:0] REASON_DISABLED = 4'd7;      // disabled or trapped
 
   // TABLE COMMAND OPCODES
   localparam logic [1:0] OP_KEY_WRITE = 2'd0;
@@ -97,9 +97,10 @@
     input logic fixed_bad,
     input logic non_ip,
     input logic ctx_ecc_bad,     // any context word uncorrectable
-    input logic ctx_forward      // corrected context bit 10
+    input logic ctx_forward,     // corrected context bit 10
+    input logic ctx_trap         // corrected context bit 12
   );
-    return key_hit & ~key_ecc_bad & ~too_short & ~fixed_bad & ~non_ip & ~ctx_ecc_bad & ctx_forward;
+    return key_hit & ~key_ecc_bad & ~too_short & ~fixed_bad & ~non_ip & ~ctx_ecc_bad & ctx_forward & ~ctx_trap;
   endfunction
 
 endpackage
--- a/rtl/eru_ctx_lookup.sv
+++ b/rtl/eru_ctx_lookup.sv
@@ -181,7 +181,8 @@
 
   assign strip = capture_carry.first & ~capture_carry.dir & ~capture_eop
                & upstream_rewrite(capture_carry.key_hit, capture_carry.key_ecc_bad, capture_carry.too_short,
-                                  capture_carry.fixed_bad, capture_carry.non_ip, |word_bad, context_d[10]);
+                                  capture_carry.fixed_bad, capture_carry.non_ip, |word_bad, context_d[10],
+                                  context_d[12]);
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/eru_header.sv
+++ b/rtl/eru_header.sv
@@ -48,7 +48,7 @@
 
   logic [511:0] d;
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [127:0] context_word;  // reserved bits and action bits 3:2 unused
+  logic [127:0] context_word;  // reserved bits and action bit 3 unused
   /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0]   ctx_tags;      // context tag count, 3 taken as 2
   logic         keep_tags;
@@ -126,11 +126,12 @@
     h1_next.table_error = (~in_look.dir & in_look.key_ecc_bad)
                         | ((in_look.dir | in_look.key_hit) & in_look.ctx_ecc_bad);
     h1_next.unknown = ~in_look.dir & ~in_look.key_hit;
-    h1_next.disabled = ~context_word[10];
+    h1_next.disabled = ~context_word[10] | context_word[12];
     // Kept alone in this stage: a later change adds the inserted tags to the L3 length here.
     h1_next.mtu_over = in_look.dir & (in_look.l3_length > {3'd0, context_word[27:14]});
     h1_next.rewrite_up = ~in_look.dir & upstream_rewrite(in_look.key_hit, in_look.key_ecc_bad,
-        in_look.too_short, in_look.fixed_bad, in_look.non_ip, in_look.ctx_ecc_bad, context_word[10]);
+        in_look.too_short, in_look.fixed_bad, in_look.non_ip, in_look.ctx_ecc_bad, context_word[10],
+        context_word[12]);
     if (in_look.dir) begin
       h1_next.shift = 7'd8 + tx_tag_bytes - rx_tag_bytes;
       h1_next.hdr_len = 5'd22 + 5'(tx_tag_bytes);
@@ -180,6 +181,7 @@
   logic [3:0]  reason;
   logic        host;
   logic        first;
+  logic        looked_up;
   logic [3:0]  frame_reason;
   logic [10:0] frame_ctx;
   logic [6:0]  frame_shift;
@@ -214,11 +216,15 @@
                        : ~h1.rewrite_up;
   assign first = h1_valid & h1.sop;
 
+  // An upstream frame that passed the lookups leaves with reason 0 or 7 and carries its key's
+  // context index. Every other upstream frame carries 0.
+  assign looked_up = ~(h1.too_short | h1.fixed_bad | h1.non_ip | h1.table_error | h1.unknown);
+
   // Later segments of a frame repeat the attributes of its first segment.
   always_comb begin
     if (h1.sop) begin
       reason_now = reason;
-      ctx_now = h1.dir ? h1.in_ctx : (host ? 11'd0 : h1.key_ctx);
+      ctx_now = h1.dir ? h1.in_ctx : (looked_up ? h1.key_ctx : 11'd0);
       shift_now = host ? 7'd0 : h1.shift;
       hdr_len_now = host ? 5'd0 : h1.hdr_len;
     end else begin
