--- a/model/eru_model_pkg.sv
+++ b/model/eru_model_pkg.sv
@@ -19,7 +19,7 @@
   localparam bit [3:0] REASON_FIXED_FIELD = 4'd4;
   localparam bit [3:0] REASON_TOO_SHORT = 4'd5;
   localparam bit [3:0] REASON_TABLE_ERROR = 4'd6;
-  localparam bit [3:0] REASON_DISABLED = 4'd7;
+  localparam bit [3:0] REASON_DISABLED = 4'd7;       // disabled or trapped
 
   // COMMAND OPCODES
   localparam bit [1:0] OP_KEY_WRITE = 2'd0;
@@ -389,14 +389,14 @@
         end
         c = context_t'(context_bits);
         if (bad) reason = REASON_TABLE_ERROR;
-        else if (!c.action[0]) reason = REASON_DISABLED;
+        else if (!c.action[0] || c.action[2]) reason = REASON_DISABLED;
         else if (frame.dir && p.l3_length > 17'(c.mtu)) reason = REASON_MTU;
       end
 
       result.reason = reason;
       result.host = reason != REASON_NONE;
       if (result.host) begin
-        result.ctx = frame.dir ? frame.ctx : 11'd0;
+        result.ctx = (frame.dir || reason == REASON_DISABLED) ? ctx_index : 11'd0;
         result.data = frame.data;
         return result;
       end
