diff --git a/rtl/tdmd_demapper.sv b/rtl/tdmd_demapper.sv
--- a/rtl/tdmd_demapper.sv
+++ b/rtl/tdmd_demapper.sv
@@ -71,7 +71,7 @@
         dm_frame <= error_frame;
         dm_base0 <= base0_q;
         dm_base1 <= base1_q;
-        dm_overlay <= saturate($signed(product_overlay[DEROT_WIDTH+9:DEROT_WIDTH+1])) & {5{symbol_lock}};
+        dm_overlay <= saturate($signed(product_overlay[DEROT_WIDTH+9:DEROT_WIDTH+1])) & {{4{symbol_lock}}, 1'b1};
     end
 
 endmodule
