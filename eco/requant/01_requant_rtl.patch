--- a/rtl/chan_requant.sv
+++ b/rtl/chan_requant.sv
@@ -1,5 +1,5 @@
 // =============================================================================
-// chan_requant.sv          Subband gain, rounding and 8-bit saturation
+// chan_requant.sv          Subband gain, rounding and symmetric 8-bit saturation
 // =============================================================================
 
 module chan_requant
@@ -164,8 +164,8 @@
       if (shifted[i] > 10'sd127) begin
         clamped[i] = 8'h7f;
         clipped[i] = 1'b1;
-      end else if (shifted[i] < -10'sd128) begin
-        clamped[i] = 8'h80;
+      end else if (shifted[i] < -10'sd127) begin
+        clamped[i] = 8'h81;
         clipped[i] = 1'b1;
       end else begin
         clamped[i] = shifted[i][7:0];
