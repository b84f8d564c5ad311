diff --git a/rtl/tdmd_strip_loop.sv b/rtl/tdmd_strip_loop.sv
--- a/rtl/tdmd_strip_loop.sv
+++ b/rtl/tdmd_strip_loop.sv
@@ -101,6 +101,17 @@
     assign error_minus = minus_sum + minus_carry + WIDE'({negate_i, sign_q});
     assign error_next = overlay_bit ? error_minus : error_plus;
 
+    // Stage L2: erasure
+    localparam logic [DEROT_WIDTH-1:0] ERASE_THRESHOLD = DEROT_WIDTH'(1) << (DEROT_WIDTH - 5);
+
+    logic [DEROT_WIDTH-1:0] magnitude_i;
+    logic [DEROT_WIDTH-1:0] magnitude_q;
+    logic                   erase;
+
+    assign magnitude_i = sign_i ? DEROT_WIDTH'(-derotated_i) : derotated_i;
+    assign magnitude_q = sign_q ? DEROT_WIDTH'(-derotated_q) : derotated_q;
+    assign erase = (magnitude_i < ERASE_THRESHOLD) | (magnitude_q < ERASE_THRESHOLD);
+
     // Error register
     logic                          error_valid_q;
     logic [1:0]                    error_slot_q;
@@ -120,7 +131,7 @@
     always_ff @(posedge clk) begin
         error_slot_q <= derotated_slot;
         error_frame_q <= derotated_frame;
-        error_q <= error_next;
+        error_q <= erase ? '0 : error_next;
         magnitude_sum_q <= sum_next;
         strip_imag_q <= imag_next;
     end
