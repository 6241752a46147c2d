--- a/model/pimc_model_pkg.sv
+++ b/model/pimc_model_pkg.sv
@@ -27,7 +27,7 @@
   localparam int LINE_DEPTH = 256;               // uplink delay line
 
   localparam bit [31:0] ID_VALUE = 32'h5049_4D43;
-  localparam bit [3:0] REVISION = 4'h4;          // revision D
+  localparam bit [3:0] REVISION = 4'h6;          // revision F
 
   localparam bit [7:0] ADDR_ID = 8'h00;
   localparam bit [7:0] ADDR_VERSION = 8'h01;
--- a/tb/netlist/pimc_netlist_tb.sv
+++ b/tb/netlist/pimc_netlist_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int CHAINS = 16;
   localparam int WINDOW = 256;
-  localparam logic [31:0] IDCODE = 32'h4504_3001;
+  localparam logic [31:0] IDCODE = 32'h6504_3001;
   localparam longint MBIST_LIMIT = 50000;
 
   // PORTS
--- a/tb/pimc_revision_tb.sv
+++ b/tb/pimc_revision_tb.sv
@@ -37,7 +37,7 @@
   localparam bit [27:0] IDCODE_PART = 28'h503_8001;
   localparam int NUM_TERMS = 8;
 `else
-  localparam bit [3:0] REVISION = 4'h4;
+  localparam bit [3:0] REVISION = 4'h6;
   localparam bit [27:0] IDCODE_PART = 28'h504_3001;
   localparam int NUM_TERMS = 6;
 `endif
