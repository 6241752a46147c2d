--- a/rtl/pimc_tap.sv
+++ b/rtl/pimc_tap.sv
@@ -83,20 +83,23 @@
   end
 
   // INSTRUCTION REGISTER
-  // The instruction is updated on the rising edge that leaves Update-IR, half a period after the
-  // standard's falling edge. Both following states act on the new instruction, so no access sees the
-  // difference, and every TAP register stays on the rising edge of tck.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir_shift_q <= IR_IDCODE;
-      ir_q <= IR_IDCODE;
     end else begin
       if (state_q == CAPTURE_IR) begin
         ir_shift_q <= 4'b0001;
       end else if (state_q == SHIFT_IR) begin
         ir_shift_q <= {tdi, ir_shift_q[3:1]};
       end
+    end
+  end
 
+  // The instruction updates on the falling edge of tck in Update-IR, as IEEE 1149.1 names it.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      ir_q <= IR_IDCODE;
+    end else begin
       if (state_q == TEST_LOGIC_RESET) begin
         ir_q <= IR_IDCODE;
       end else if (state_q == UPDATE_IR) begin
@@ -105,6 +108,14 @@
     end
   end
 
+  // UPDATE EDGE CHECK
+  // The rising edge that leaves Update-IR must already see the new instruction.
+  always_ff @(posedge tck) begin
+    if (trst_n && state_q == UPDATE_IR) begin
+      assert (ir_q == ir_shift_q);
+    end
+  end
+
   // MBIST STATUS
   // The fail bits are stable once done is seen, and read 0 before it.
   assign status = {mbist_fail & {NUM_MACROS{mbist_done_sync}}, mbist_done_sync && |mbist_fail, mbist_done_sync};
@@ -129,7 +140,8 @@
     end
   end
 
-  always_ff @(posedge tck) begin
+  // MBIST_CTRL updates on the falling edge of tck in Update-DR.
+  always_ff @(negedge tck) begin
     if (state_q == TEST_LOGIC_RESET) begin
       start_q <= 1'b0;
     end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL) begin
