--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -245,8 +245,9 @@
      - unknown session
      - upstream: no valid key of the bucket matches
    * - 7
-     - disabled
-     - the context's forward bit (action bit 0) is 0
+     - disabled or trapped
+     - the context's forward bit (action bit 0) is 0, or its trap bit (action
+       bit 2) is 1
    * - 3
      - MTU
      - downstream: the L3 length exceeds the context's MTU
@@ -259,8 +260,15 @@
 used.
 
 ``out_ctx`` is the downstream frame's ``in_ctx``, with or without a reason. For an
-upstream frame it is the matching key's context index when ``out_host`` is 0, and
-0 otherwise.
+upstream frame it is the matching key's context index when ``out_host`` is 0 or
+the reason is 7, and 0 otherwise. Earlier revisions gave 0 for every upstream
+frame with a reason. This is the one change that tables with every trap bit 0
+can see: an upstream frame of a disabled session now leaves with its context
+index instead of 0.
+
+A trapped frame, upstream or downstream, is handled as a disabled one. It leaves
+unmodified, is not shortened, and does not return a spill credit early
+(Throughput and latency).
 
 Upstream rewrite
 ~~~~~~~~~~~~~~~~
@@ -393,8 +401,8 @@
    * - 27:14
      - MTU in bytes, compared with the L3 length
    * - 13:10
-     - action: bit 0 forward, bit 1 keep tags upstream, bits 3:2 reserved and
-       ignored
+     - action: bit 0 forward, bit 1 keep tags upstream, bit 2 trap, bit 3
+       reserved and ignored
    * - 9:0
      - reserved, written as 0
 
