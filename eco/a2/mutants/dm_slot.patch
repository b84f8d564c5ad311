diff --git a/rtl/tdmd_estimator.sv b/rtl/tdmd_estimator.sv
--- a/rtl/tdmd_estimator.sv
+++ b/rtl/tdmd_estimator.sv
@@ -21,6 +21,7 @@
     input  logic [15:0]                   lock_off,
     output logic                          lock_summary,
     output logic                          symbol_lock,
+    input  logic [1:0]                    lock_slot,
     input  logic [1:0]                    carrier_select,
     output logic [DEROT_WIDTH+8:0]        carrier_amplitude,
     output logic [DEROT_WIDTH+5:0]        carrier_noise,
@@ -73,7 +74,7 @@
 
     assign level = noise_next[NOISE_BITS-1:4];
     assign lock_now = lock[error_slot];
-    assign symbol_lock = lock_now;
+    assign symbol_lock = lock[lock_slot];
 
     always_comb begin
         if (16'(level) < lock_on) begin
diff --git a/rtl/tdmd_datapath.sv b/rtl/tdmd_datapath.sv
--- a/rtl/tdmd_datapath.sv
+++ b/rtl/tdmd_datapath.sv
@@ -276,6 +276,7 @@
         .lock_off          (config_lock_off_q),
         .lock_summary      (lock_summary),
         .symbol_lock       (symbol_lock),
+        .lock_slot         (dm_slot),
         .carrier_select    (carrier_select),
         .carrier_amplitude (carrier_amplitude),
         .carrier_noise     (carrier_noise),
diff --git a/rtl/1k/tdmd_datapath.sv b/rtl/1k/tdmd_datapath.sv
--- a/rtl/1k/tdmd_datapath.sv
+++ b/rtl/1k/tdmd_datapath.sv
@@ -276,6 +276,7 @@
         .lock_off          (config_lock_off_q),
         .lock_summary      (lock_summary),
         .symbol_lock       (symbol_lock),
+        .lock_slot         (dm_slot),
         .carrier_select    (carrier_select),
         .carrier_amplitude (carrier_amplitude),
         .carrier_noise     (carrier_noise),
