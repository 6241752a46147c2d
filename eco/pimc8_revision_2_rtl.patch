--- a/rtl/pimc8.sv
+++ b/rtl/pimc8.sv
@@ -36,7 +36,7 @@
   pimc #(
     .NUM_TERMS           (8),
     .PART_NUMBER         (16'h5038),
-    .DERIVATIVE_REVISION (1)
+    .DERIVATIVE_REVISION (2)
   ) u_core (
     .clk           (clk),
     .rst_n         (rst_n),
