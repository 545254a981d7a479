diff --git a/rtl/eru_header.sv b/rtl/eru_header.sv
index 842b106..2a43a94 100644
--- a/rtl/eru_header.sv
+++ b/rtl/eru_header.sv
@@ -126,8 +126,9 @@ module eru_header
                         | ((in_look.dir | in_look.key_hit) & in_look.ctx_ecc_bad);
     h1_next.unknown = ~in_look.dir & ~in_look.key_hit;
     h1_next.disabled = ~context_word[10];
-    // Kept alone in this stage: a later change adds the inserted tags to the L3 length here.
-    h1_next.mtu_over = in_look.dir & (in_look.l3_length > {3'd0, context_word[27:14]});
+    // Downstream frames grow by 4 bytes for each inserted tag, which the MTU counts.
+    h1_next.mtu_over = in_look.dir
+                     & ((18'(in_look.l3_length) + 18'(tx_tag_bytes)) > {4'd0, context_word[27:14]});
     if (in_look.dir) begin
       h1_next.shift = 7'd8 + tx_tag_bytes - rx_tag_bytes;
       h1_next.hdr_len = 5'd22 + 5'(tx_tag_bytes);
