--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -94,6 +94,7 @@
   logic [15:0] slots_run;
   logic [15:0] slots_skipped;
   logic [15:0] block_cycles;
+  logic peak_clear;
   logic rsp_valid;
   logic [31:0] rsp_data;
   logic rsp_taken;
@@ -323,6 +324,7 @@
     .slots_run     (slots_run),
     .slots_skipped (slots_skipped),
     .block_cycles  (block_cycles),
+    .peak_clear    (peak_clear),
     .rsp_valid     (rsp_valid),
     .rsp_data      (rsp_data),
     .rsp_taken     (rsp_taken),
@@ -386,7 +388,8 @@
     .skip_pulse      (skip_pulse),
     .slots_run       (slots_run),
     .slots_skipped   (slots_skipped),
-    .block_cycles    (block_cycles)
+    .block_cycles    (block_cycles),
+    .peak_clear      (peak_clear)
   );
 
   // TRANSFORM ENGINE AND WEIGHT UNIT
--- a/rtl/pimc_config.sv
+++ b/rtl/pimc_config.sv
@@ -29,6 +29,7 @@
   input  logic [15:0] slots_run,
   input  logic [15:0] slots_skipped,
   input  logic [15:0] block_cycles,
+  output logic peak_clear,
 
   // READ RESPONSE
   output logic rsp_valid,
@@ -108,6 +109,10 @@
     assign nco_freq[24*k +: 24] = frequency[k];
   end
 
+  // PEAK CLEAR
+  // A write to BLOCK_CYCLES clears the peak; its data is ignored, and a read clears nothing.
+  assign peak_clear = write && cfg_addr == ADDR_BLOCK_CYCLES;
+
   // BLOCK SETTINGS
   // The entry of block b is written when its first sample is accepted. Block b+4 can't start before slot b
   // has ended, because the downlink leads by two blocks at most.
--- a/rtl/pimc_sequencer.sv
+++ b/rtl/pimc_sequencer.sv
@@ -75,7 +75,8 @@
   output logic skip_pulse,
   output logic [15:0] slots_run,
   output logic [15:0] slots_skipped,
-  output logic [15:0] block_cycles
+  output logic [15:0] block_cycles,
+  input  logic peak_clear
 );
 
   import pimc_pkg::*;
@@ -323,8 +324,9 @@
   end
 
   // BLOCK CYCLES
+  // A clearing write wins over a slot that ends in its cycle: that slot is not counted.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || peak_clear) begin
       block_cycles_q <= 16'd0;
     end else if (running_q && en_q && step_q == 12'(LAST_STEP) && 16'(timer_q) > block_cycles_q) begin
       block_cycles_q <= 16'(timer_q);
