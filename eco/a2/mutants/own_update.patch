diff --git a/rtl/tdmd_estimator.sv b/rtl/tdmd_estimator.sv
--- a/rtl/tdmd_estimator.sv
+++ b/rtl/tdmd_estimator.sv
@@ -73,7 +73,7 @@
 
     assign level = noise_next[NOISE_BITS-1:4];
     assign lock_now = lock[error_slot];
-    assign symbol_lock = lock_now;
+    assign symbol_lock = lock_next;
 
     always_comb begin
         if (16'(level) < lock_on) begin
