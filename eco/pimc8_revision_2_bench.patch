--- a/model/pimc_model_pkg.sv
+++ b/model/pimc_model_pkg.sv
@@ -43,7 +43,7 @@
   // six-term block's.
   localparam bit [15:0] PART_NUMBER = 16'h5043;
   localparam bit [15:0] EIGHT_TERM_PART_NUMBER = 16'h5038;
-  localparam bit [3:0] EIGHT_TERM_REVISION = 4'h1;
+  localparam bit [3:0] EIGHT_TERM_REVISION = 4'h2;
 
   function automatic bit [15:0] part_number(int terms);
     return terms == 8 ? EIGHT_TERM_PART_NUMBER : PART_NUMBER;
--- a/tb/pimc_revision_tb.sv
+++ b/tb/pimc_revision_tb.sv
@@ -33,7 +33,7 @@
   // SPECIFICATION
   // The eight-term design description defines PIMC8, which picks the derivative's top and its part.
 `ifdef PIMC8
-  localparam bit [3:0] REVISION = 4'h1;
+  localparam bit [3:0] REVISION = 4'h2;
   localparam bit [27:0] IDCODE_PART = 28'h503_8001;
   localparam int NUM_TERMS = 8;
 `else
