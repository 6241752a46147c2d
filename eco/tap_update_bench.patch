--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -108,10 +108,17 @@
     end
   end
 
-  // The test clock starts at an odd offset and never lines up with clk edges for long.
+  // The test clock starts at an odd offset and never lines up with clk edges for long. While tck_held is
+  // set, tck stays low and then rises again on its own grid.
+  bit tck_held = 0;
+
   initial begin
     #3.7;
-    forever #(TCK_PERIOD / 2.0) tck = ~tck;
+    forever begin
+      #(TCK_PERIOD / 2.0);
+      if (tck || !tck_held)
+        tck = ~tck;
+    end
   end
 
   always @(posedge clk)
@@ -965,6 +972,7 @@
   bit [3:0] tap_scan_ir = 4'h1;
   longint tap_update_cycle = 0;
   event tap_update_event;
+  event tap_exit_event;                          // rising tck edge that enters Exit1-DR
 
   // A scan that trst_n cut short drives nothing more and reports itself incomplete.
   task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
@@ -1029,6 +1037,8 @@
       tap_step(i == length - 1, data[i], out);
       captured[i] = out;
     end
+    if (resets == tap_resets)
+      ->tap_exit_event;
     tap_step(1, 0, out);
     if (resets == tap_resets) begin
       tap_update_cycle = cycle;
@@ -1170,6 +1180,28 @@
     join
   endtask
 
+  // A one-bit data scan that stops tck low right after its falling edge in Update-DR, where IEEE 1149.1
+  // updates the register. tap_resume_idle lets tck run again and enters Run-Test/Idle.
+  task automatic tap_data_held_in_update(input bit data);
+    bit out;
+    tap_leave_reset();
+    tap_step(1, 0, out);
+    tap_step(0, 0, out);
+    tap_step(0, 0, out);
+    tap_step(1, data, out);
+    tap_step(1, 0, out);
+    tck_held = 1;
+    @(negedge tck);
+    tms = 0;
+    tdi = 0;
+    tap_update_cycle = cycle;
+  endtask
+
+  task automatic tap_resume_idle();
+    tck_held = 0;
+    @(posedge tck);
+  endtask
+
   task automatic mbist_status(output bit [STATUS_BITS-1:0] status);
     bit [63:0] captured;
     bit complete;
@@ -1797,7 +1829,8 @@
     initial_reset();
     wait_ul(BLOCK);
 
-    // rst_n at its minimum length, asserted 0 to 40 core cycles after the TAP enters Update-DR
+    // rst_n at its minimum length, asserted 0 to 40 core cycles after the falling tck edge in Exit1-DR, so that
+    // the window runs from 21 cycles before the update edge (the falling edge in Update-DR) to 19 after it
     for (int offset = 0; offset <= 40; offset++) begin
       string outcome;
       mbist_level(0, 0);
@@ -1805,8 +1838,8 @@
       fork
         mbist_level(1, 0);
         begin
-          @(tap_update_event);
-          #(period_ns * offset + period_ns * 0.3);
+          @(tap_exit_event);
+          #(TCK_PERIOD / 2.0 + period_ns * offset + period_ns * 0.3);
           rst_n = 0;
           #(period_ns * RESET_CYCLES);
           rst_n = 1;
@@ -1818,13 +1851,13 @@
       if (core_state == CORE_HELD) begin
         outcome = "a run after the reset";
         runs++;
-        finish_detected_run($sformatf("after rst_n %0d cycles after Update-DR", offset));
+        finish_detected_run($sformatf("after rst_n %0d cycles after Exit1-DR's falling edge", offset));
       end else begin
         mbist_status(status);
         if (status !== '0)
           fail($sformatf("MBIST status %b after rst_n during the start transfer", status));
       end
-      $display("rst_n %0d cycles after Update-DR: %s", offset, outcome);
+      $display("rst_n %0d cycles after Exit1-DR's falling edge: %s", offset, outcome);
     end
     if (runs == 0)
       $display("NOTE no rst_n offset let a run start");
@@ -1839,8 +1872,8 @@
       fork
         mbist_level(1, 0);
         begin
-          @(tap_update_event);
-          #(period_ns * offset + period_ns * 0.3);
+          @(tap_exit_event);
+          #(TCK_PERIOD / 2.0 + period_ns * offset + period_ns * 0.3);
           pulse_trst(2 * TCK_PERIOD);
         end
       join
@@ -1850,13 +1883,13 @@
       if (core_state == CORE_HELD) begin
         outcome = "a run";
         runs++;
-        finish_detected_run($sformatf("after trst_n %0d cycles after Update-DR", offset));
+        finish_detected_run($sformatf("after trst_n %0d cycles after Exit1-DR's falling edge", offset));
       end else begin
         mbist_status(status);
         if (status !== '0)
           fail($sformatf("MBIST status %b with no hold seen", status));
       end
-      $display("trst_n %0d cycles after Update-DR: %s", offset, outcome);
+      $display("trst_n %0d cycles after Exit1-DR's falling edge: %s", offset, outcome);
       wait_cycles(2 * SAMPLE_GAP);
     end
     if (runs == 0)
@@ -2026,6 +2059,88 @@
     drain();
   endtask
 
+  // MBIST started by the falling tck edge in Update-DR, with tck then held low. The start crosses in two
+  // synchronizer stages, the start edge register and the ready register, plus one clk period of phase.
+  localparam int UPDATE_HOLD_CYCLES = 300;
+  localparam int UPDATE_START_CYCLES = 5;
+
+  function automatic void ready_fall(string name, logic ready, int edge_count, realtime delay,
+                                    inout int fall_edge, inout bit reported);
+    if (ready === 1'b0 && fall_edge == 0) begin
+      fall_edge = edge_count;
+      $display("%s low from clk edge %0d, %.2f clk periods after the falling tck edge in Update-DR", name,
+               edge_count, delay / period_ns);
+    end else if (ready !== 1'b0 && fall_edge != 0 && !reported) begin
+      reported = 1;
+      fail($sformatf("%s high again at clk edge %0d after the falling tck edge in Update-DR, tck held low", name,
+                     edge_count));
+    end else if (ready !== 1'b0 && edge_count == UPDATE_START_CYCLES && !reported) begin
+      reported = 1;
+      fail($sformatf("%s still high %0d clk edges after the falling tck edge in Update-DR, tck held low", name,
+                     edge_count));
+    end
+  endfunction
+
+  task automatic test_tap_update();
+    realtime fall_time;
+    int dl_fall;
+    int ul_fall;
+    bit dl_reported;
+    bit ul_reported;
+    bit [STATUS_BITS-1:0] status;
+    workload_settings(workload_mu_m, workload_mu_s, 1);
+    set_ul_mode(STREAM_STOP);
+    set_dl_mode(STREAM_STOP);
+    initial_reset();
+    wait_live();
+    tap_select(4'h8);
+
+    // start level 1, tck stopped low in Update-DR
+    tap_data_held_in_update(1);
+    fall_time = $realtime;
+    if (dl_tready !== 1'b1 || ul_in_tready !== 1'b1)
+      fail($sformatf("tready not high at the falling tck edge in Update-DR (ul %b dl %b)", ul_in_tready,
+                     dl_tready));
+    hold_request_cycle = tap_update_cycle;
+    hold_request_relaxed = 1;
+    hold_request = 1;
+
+    // both TREADY fall in the crossing and stay low while tck is held
+    dl_fall = 0;
+    ul_fall = 0;
+    dl_reported = 0;
+    ul_reported = 0;
+    for (int edge_count = 1; edge_count <= UPDATE_HOLD_CYCLES; edge_count++) begin
+      realtime delay;
+      @(posedge clk);
+      delay = $realtime - fall_time;
+      @(negedge clk);
+      ready_fall("dl_tready", dl_tready, edge_count, delay, dl_fall, dl_reported);
+      ready_fall("ul_in_tready", ul_in_tready, edge_count, delay, ul_fall, ul_reported);
+    end
+    if (dl_fall == 0 || ul_fall == 0)
+      $display("tready high through the hold of %0d clk cycles (ul %b dl %b)", UPDATE_HOLD_CYCLES, ul_in_tready,
+               dl_tready);
+
+    // Once the hold check has failed, the general MBIST hold check would only repeat it every cycle.
+    hold_relaxed = dl_reported || ul_reported;
+
+    // the run finishes clean once tck runs again
+    tap_resume_idle();
+    mbist_wait("started in Update-DR");
+
+    // rst_n clears the March data and the block works again
+    pulse_reset(RESET_CYCLES);
+    wait_live();
+    mbist_status(status);
+    if (status !== '0)
+      fail($sformatf("MBIST status %b after rst_n", status));
+    set_ul_mode(STREAM_FAST);
+    set_dl_mode(STREAM_FAST);
+    wait_ul(BLOCK + 255);
+    drain();
+  endtask
+
   // MAIN
   initial begin
     longint watchdog_ns;
@@ -2060,6 +2175,7 @@
       "transfer": test_transfer();
       "stress": test_stress();
       "mbist_fault": test_mbist_fault();
+      "tap_update": test_tap_update();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
