--- a/rtl/pimc_revision.sv
+++ b/rtl/pimc_revision.sv
@@ -1,7 +1,7 @@
 // Block revision from tie cell pairs that a metal-only change can rewire.
 module pimc_revision #(
   parameter int DERIVATIVE_VALUE = -1,
-  parameter logic [3:0] VALUE = 4'h4
+  parameter logic [3:0] VALUE = 4'h6
 ) (
   output logic [3:0] version
 );
