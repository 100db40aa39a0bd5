--- a/rtl/ifu_refill.sv
+++ b/rtl/ifu_refill.sv
@@ -214,8 +214,12 @@
   // issue selects at the flop.
   logic [1:0]    buffer_state_no_load;
 
+  // A prefetch line that returns an error is never held. A block waiting for it takes the error from
+  // the beat registers in the next cycle all the same, so only a line that no block waits for is lost.
   always_comb begin
-    if (prefetch_return) begin
+    if (prefetch_return && beat_error) begin
+      buffer_state_no_load = BUFFER_EMPTY;
+    end else if (prefetch_return) begin
       buffer_state_no_load = BUFFER_HELD;
     end else if (prefetch_take || (buffer_fill && buffer_state == BUFFER_HELD)) begin
       buffer_state_no_load = BUFFER_EMPTY;
