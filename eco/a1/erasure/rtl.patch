diff --git a/rtl/tdmd_strip_loop.sv b/rtl/tdmd_strip_loop.sv
index 148588d..c08964c 100644
--- a/rtl/tdmd_strip_loop.sv
+++ b/rtl/tdmd_strip_loop.sv
@@ -69,6 +69,13 @@ module tdmd_strip_loop #(
     assign error_plus = turned_q - turned_i + offset_wide;
     assign error_next = overlay_bit ? error_minus : error_plus;
 
+    // Stage L2: erasure
+    localparam logic [DEROT_WIDTH-1:0] ERASE_THRESHOLD = DEROT_WIDTH'(1) << (DEROT_WIDTH - 5);
+
+    logic erase;
+
+    assign erase = (magnitude_i < ERASE_THRESHOLD) | (magnitude_q < ERASE_THRESHOLD);
+
     // Error register
     logic                          error_valid_q;
     logic [1:0]                    error_slot_q;
@@ -88,7 +95,7 @@ module tdmd_strip_loop #(
     always_ff @(posedge clk) begin
         error_slot_q <= derotated_slot;
         error_frame_q <= derotated_frame;
-        error_q <= error_next;
+        error_q <= erase ? '0 : error_next;
         magnitude_sum_q <= sum_next;
         strip_imag_q <= imag_next;
     end
