--- a/rtl/eru_header.sv
+++ b/rtl/eru_header.sv
@@ -127,8 +127,9 @@
                         | ((in_look.dir | in_look.key_hit) & in_look.ctx_ecc_bad);
     h1_next.unknown = ~in_look.dir & ~in_look.key_hit;
     h1_next.disabled = ~context_word[10];
-    // Kept alone in this stage: a later change adds the inserted tags to the L3 length here.
-    h1_next.mtu_over = in_look.dir & (in_look.l3_length > {3'd0, context_word[27:14]});
+    // Downstream frames grow by 4 bytes for each inserted tag, which the MTU counts.
+    h1_next.mtu_over = in_look.dir
+                     & ((18'(in_look.l3_length) + 18'(tx_tag_bytes)) > {4'd0, context_word[27:14]});
     h1_next.rewrite_up = ~in_look.dir & upstream_rewrite(in_look.key_hit, in_look.key_ecc_bad,
         in_look.too_short, in_look.fixed_bad, in_look.non_ip, in_look.ctx_ecc_bad, context_word[10]);
     if (in_look.dir) begin
