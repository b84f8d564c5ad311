diff --git a/rtl/1k/tdmd_datapath.sv b/rtl/1k/tdmd_datapath.sv
--- a/rtl/1k/tdmd_datapath.sv
+++ b/rtl/1k/tdmd_datapath.sv
@@ -257,6 +257,8 @@
     );
 
     // Estimator
+    logic symbol_lock;
+
     tdmd_estimator #(
         .DEROT_WIDTH (DEROT_WIDTH)
     ) u_estimator (
@@ -273,6 +275,7 @@
         .lock_on           (config_lock_on_q),
         .lock_off          (config_lock_off_q),
         .lock_summary      (lock_summary),
+        .symbol_lock       (symbol_lock),
         .carrier_select    (carrier_select),
         .carrier_amplitude (carrier_amplitude),
         .carrier_noise     (carrier_noise),
@@ -300,6 +303,7 @@
         .strip_imag   (strip_imag),
         .base_gain    (config_base_gain_q),
         .overlay_gain (config_overlay_gain_q),
+        .symbol_lock  (symbol_lock),
         .dm_valid     (dm_valid),
         .dm_slot      (dm_slot),
         .dm_frame     (dm_frame),
diff --git a/rtl/tdmd_datapath.sv b/rtl/tdmd_datapath.sv
--- a/rtl/tdmd_datapath.sv
+++ b/rtl/tdmd_datapath.sv
@@ -257,6 +257,8 @@
     );
 
     // Estimator
+    logic symbol_lock;
+
     tdmd_estimator #(
         .DEROT_WIDTH (DEROT_WIDTH)
     ) u_estimator (
@@ -273,6 +275,7 @@
         .lock_on           (config_lock_on_q),
         .lock_off          (config_lock_off_q),
         .lock_summary      (lock_summary),
+        .symbol_lock       (symbol_lock),
         .carrier_select    (carrier_select),
         .carrier_amplitude (carrier_amplitude),
         .carrier_noise     (carrier_noise),
@@ -300,6 +303,7 @@
         .strip_imag   (strip_imag),
         .base_gain    (config_base_gain_q),
         .overlay_gain (config_overlay_gain_q),
+        .symbol_lock  (symbol_lock),
         .dm_valid     (dm_valid),
         .dm_slot      (dm_slot),
         .dm_frame     (dm_frame),
diff --git a/rtl/tdmd_demapper.sv b/rtl/tdmd_demapper.sv
--- a/rtl/tdmd_demapper.sv
+++ b/rtl/tdmd_demapper.sv
@@ -13,6 +13,7 @@
     input  logic signed [DEROT_WIDTH:0]   strip_imag,
     input  logic [7:0]                    base_gain,
     input  logic [7:0]                    overlay_gain,
+    input  logic                          symbol_lock,
     output logic                          dm_valid,
     output logic [1:0]                    dm_slot,
     output logic                          dm_frame,
@@ -49,6 +50,8 @@
     end
 
     // Overlay LLR, beside L3
+    // An unlocked carrier's overlay LLR is 0, so that it adds nothing to its partner's in the diversity buffer.
+    // The lock bit is the carrier's own as the estimator holds it while the symbol is in L3.
     // verilator lint_off UNUSEDSIGNAL
     logic signed [DEROT_WIDTH+9:0] product_overlay;
     // verilator lint_on UNUSEDSIGNAL
@@ -68,7 +71,7 @@
         dm_frame <= error_frame;
         dm_base0 <= base0_q;
         dm_base1 <= base1_q;
-        dm_overlay <= saturate($signed(product_overlay[DEROT_WIDTH+9:DEROT_WIDTH+1]));
+        dm_overlay <= saturate($signed(product_overlay[DEROT_WIDTH+9:DEROT_WIDTH+1])) & {5{symbol_lock}};
     end
 
 endmodule
diff --git a/rtl/tdmd_estimator.sv b/rtl/tdmd_estimator.sv
--- a/rtl/tdmd_estimator.sv
+++ b/rtl/tdmd_estimator.sv
@@ -20,6 +20,7 @@
     input  logic [15:0]                   lock_on,
     input  logic [15:0]                   lock_off,
     output logic                          lock_summary,
+    output logic                          symbol_lock,
     input  logic [1:0]                    carrier_select,
     output logic [DEROT_WIDTH+8:0]        carrier_amplitude,
     output logic [DEROT_WIDTH+5:0]        carrier_noise,
@@ -72,6 +73,7 @@
 
     assign level = noise_next[NOISE_BITS-1:4];
     assign lock_now = lock[error_slot];
+    assign symbol_lock = lock_now;
 
     always_comb begin
         if (16'(level) < lock_on) begin
