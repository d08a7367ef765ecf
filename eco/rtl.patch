--- a/rtl/tdfe_sic.sv
+++ b/rtl/tdfe_sic.sv
@@ -195,12 +195,13 @@
   // LLR OUTPUT
   assign llr_wide = (26'(product) + 26'sd32) >>> 6;
 
+  // The board's decoder reads 8'h80 as an erasure, so the low clamp is -127.
   always_comb begin
     llr_clamped = llr_wide[7:0];
     if (llr_wide > 26'sd127) begin
       llr_clamped = 8'h7f;
-    end else if (llr_wide < -26'sd128) begin
-      llr_clamped = 8'h80;
+    end else if (llr_wide < -26'sd127) begin
+      llr_clamped = 8'h81;
     end
   end
 
