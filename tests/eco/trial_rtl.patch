--- a/rtl/det_out.sv
+++ b/rtl/det_out.sv
@@ -114,10 +114,23 @@
 
   assign incoming = held + 3'(take);
 
+  // once the queue has filled, the pipeline restarts only when the queue has
+  // drained to two records, so that back-pressure stops it in runs
+  logic draining;
+  logic drain_wait;
+
+  assign drain_wait = valid[DEPTH-1] || (draining && valid[DEPTH-2]);
+
+  always_ff @(posedge clk or negedge reset_n)
+    if (!reset_n)
+      draining <= 1'b0;
+    else
+      draining <= drain_wait;
+
   always_ff @(posedge clk or negedge reset_n)
     if (!reset_n)
       advance <= 1'b0;
     else
-      advance <= incoming < 3'(DEPTH) || (incoming == 3'(DEPTH) && det_ready);
+      advance <= !drain_wait && (incoming < 3'(DEPTH) || (incoming == 3'(DEPTH) && det_ready));
 
 endmodule
