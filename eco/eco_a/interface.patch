--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -249,7 +249,8 @@
      - the context's forward bit (action bit 0) is 0
    * - 3
      - MTU
-     - downstream: the L3 length exceeds the context's MTU
+     - downstream: the L3 length plus 4m exceeds the context's MTU, with m the
+       number of tags that the rewrite inserts
    * - 0
      - none
      - the frame is rewritten and ``out_host`` is 0
@@ -284,8 +285,9 @@
 The output is 8 + 4m - 4n bytes longer than the input.
 
 A frame whose L3 length disagrees with the bytes that it carries (padding, or a
-cut packet longer than 64 bytes) is rewritten all the same. The MTU compare and
-the PPPoE length use the L3 length only.
+cut packet longer than 64 bytes) is rewritten all the same. The PPPoE length
+uses the L3 length alone, and the MTU compare the L3 length plus 4m, never the
+bytes carried. A frame whose L3 length is exactly the MTU less 4m passes.
 
 Lookup tables
 -------------
@@ -391,7 +393,7 @@
    * - 43:28
      - inner tag TCI
    * - 27:14
-     - MTU in bytes, compared with the L3 length
+     - MTU in bytes, compared with the L3 length plus 4 for each inserted tag
    * - 13:10
      - action: bit 0 forward, bit 1 keep tags upstream, bits 3:2 reserved and
        ignored
