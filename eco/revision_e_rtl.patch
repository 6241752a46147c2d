--- a/rtl/pimc_revision.sv
+++ b/rtl/pimc_revision.sv
@@ -1,6 +1,6 @@
 // Block revision from tie cell pairs that a metal-only change can rewire.
 module pimc_revision #(
-  parameter logic [3:0] VALUE = 4'h4
+  parameter logic [3:0] VALUE = 4'h5
 ) (
   output logic [3:0] version
 );
