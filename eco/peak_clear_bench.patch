diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index 67c4131..1fa9bc3 100644
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -319,11 +319,14 @@ module pimc_tb;
   bit [31:0] last_response = 0;
   int responses_delayed = 0;
   int last_block_cycles = 0;
+  bit peak_cleared = 0;
+  longint peak_clear_accept = 0;                 // last write to BLOCK_CYCLES in this epoch
 
   int next_slot = 0;
   longint slot_free_cycle = 0;
   longint slot_start [$];
   bit slot_skipped [$];
+  int slot_cycles [$];                           // exact length of a slot run with no stall, else 0
   bit print_slots = 0;
   int race_count = 0;
 
@@ -505,10 +508,12 @@ module pimc_tb;
     response_waiting = 0;
     response_sent_cycle = -1000;
     last_block_cycles = 0;
+    peak_cleared = 0;
     next_slot = 0;
     slot_free_cycle = 0;
     slot_start.delete();
     slot_skipped.delete();
+    slot_cycles.delete();
     block_error_sum.delete();
     block_uplink_sum.delete();
     block_outputs.delete();
@@ -586,6 +591,11 @@ module pimc_tb;
       value = model.dl_config(dl_config_beat.write, dl_config_beat.address, dl_config_beat.data, predictable);
       last_config_accept = cycle;
       config_accepts.push_back(cycle);
+      if (dl_config_beat.write && dl_config_beat.address == ADDR_BLOCK_CYCLES) begin
+        peak_cleared = 1;
+        peak_clear_accept = cycle;
+        last_block_cycles = 0;
+      end
       if (!dl_config_beat.write) begin
         response_waiting = 1;
         response_accept = cycle;
@@ -696,6 +706,7 @@ module pimc_tb;
     model.run_slot(next_slot, skipped);
     slot_start.push_back(cycle);
     slot_skipped.push_back(skipped);
+    slot_cycles.push_back(0);
     if (print_slots || skipped)
       $display("slot %0d %s at cycle %0d, lag %0d samples", next_slot, skipped ? "skipped" : "started", cycle,
                lag);
@@ -716,6 +727,35 @@ module pimc_tb;
     return count;
   endfunction
 
+  function automatic int slots_run_between(longint low, longint high);
+    int count;
+    count = 0;
+    foreach (slot_start[n])
+      if (!slot_skipped[n] && slot_start[n] >= low && slot_start[n] <= high)
+        count++;
+    return count;
+  endfunction
+
+  // Slot n starts at edge slot_start[n] and ends at edge slot_start[n] + length, the edge that loads its length
+  // into BLOCK_CYCLES. The peak over the slots that ended at an edge from low to high is known when each slot
+  // that may have ended there ran without a stall.
+  function automatic bit peak_known(longint low, longint high, output int peak);
+    peak = 0;
+    foreach (slot_start[n]) begin
+      longint ending;
+      if (slot_skipped[n])
+        continue;
+      if (slot_cycles[n] != 0) begin
+        ending = slot_start[n] + slot_cycles[n];
+        if (ending >= low && ending <= high && slot_cycles[n] > peak)
+          peak = slot_cycles[n];
+      end else if (slot_start[n] + BLOCK_CYCLES_MAX + TOLERANCE >= low
+                   && slot_start[n] + BLOCK_CYCLES_MIN - TOLERANCE <= high)
+        return 0;
+    end
+    return 1;
+  endfunction
+
   function automatic bit skip_near(longint low, longint high);
     foreach (slot_start[n])
       if (slot_skipped[n] && slot_start[n] >= low && slot_start[n] <= high)
@@ -749,16 +789,28 @@ module pimc_tb;
         fail($sformatf("SLOT_COUNT read 0x%08h, expected run %0d..%0d skipped %0d..%0d", value, run_low, run_high,
                        skip_low, skip_high));
     end else if (response_address == ADDR_BLOCK_CYCLES) begin
+      longint counted_from;
+      int peak;
       int started;
       int finished;
       bit in_range;
-      started = slots_started(taken + TOLERANCE, 0, 0);
-      finished = slots_started(taken - TOLERANCE, 0, T_SLOT);
-      in_range = value >= BLOCK_CYCLES_MIN && value <= BLOCK_CYCLES_MAX;
-      if (value[31:16] != 0 || (started == 0 && value != 0) || (finished > 0 && !in_range)
-          || (value != 0 && !in_range) || int'(value) < last_block_cycles)
-        fail($sformatf("BLOCK_CYCLES read %0d, expected 0 or %0d..%0d (previous read %0d, %0d slots ended)",
-                       value, BLOCK_CYCLES_MIN, BLOCK_CYCLES_MAX, last_block_cycles, finished));
+
+      // After a write to the register accepted at edge a, only slots that end from edge a + 2 on count. A read
+      // accepted at edge r sees the slots that ended by edge r.
+      counted_from = peak_cleared ? peak_clear_accept + 2 : -NEVER;
+      if (peak_known(counted_from, response_accept, peak)) begin
+        if (value !== 32'(peak))
+          fail($sformatf("BLOCK_CYCLES read %0d at edge %0d, expected %0d (%s)", value, response_accept, peak,
+                         peak_cleared ? $sformatf("cleared at edge %0d", peak_clear_accept) : "not cleared"));
+      end else begin
+        started = slots_run_between(counted_from - BLOCK_CYCLES_MAX - TOLERANCE, taken + TOLERANCE);
+        finished = slots_run_between(counted_from - BLOCK_CYCLES_MIN + TOLERANCE, taken - TOLERANCE - T_SLOT);
+        in_range = value >= BLOCK_CYCLES_MIN && value <= BLOCK_CYCLES_MAX;
+        if (value[31:16] != 0 || (started == 0 && value != 0) || (finished > 0 && !in_range)
+            || (value != 0 && !in_range) || int'(value) < last_block_cycles)
+          fail($sformatf("BLOCK_CYCLES read %0d, expected 0 or %0d..%0d (previous read %0d, %0d slots ended)",
+                         value, BLOCK_CYCLES_MIN, BLOCK_CYCLES_MAX, last_block_cycles, finished));
+      end
       last_block_cycles = int'(value);
     end else begin
       fail($sformatf("no prediction for a read of 0x%02h", response_address));
@@ -1679,6 +1731,151 @@ module pimc_tb;
       read_register(addresses[i], value);
   endtask
 
+  // PEAK CLEAR
+  // Waits until the last slot has ended and the streams hold no further complete block.
+  task automatic wait_slots_idle(int limit = 20000);
+    longint started;
+    started = cycle;
+    while ((ul_count >= (next_slot + 1) * BLOCK && dl_count >= (next_slot + 1) * BLOCK)
+           || (slot_start.size() > 0 && cycle <= slot_start[slot_start.size() - 1] + T_SLOT)) begin
+      @(posedge clk);
+      if (cycle - started > limit) begin
+        fail("slots still running with the streams stopped");
+        return;
+      end
+    end
+  endtask
+
+  // Both streams run at their fastest spacing until the next slot starts and then stop, so no uplink beat
+  // comes after its term passes and the slot runs without a stall for exactly BLOCK_CYCLES_MIN.
+  task automatic quiet_slot(output int slot, output longint ending);
+    slot = next_slot;
+    set_ul_mode(STREAM_FAST);
+    set_dl_mode(STREAM_FAST);
+    wait_slot_decided(slot);
+    ul_mode = STREAM_STOP;
+    dl_mode = STREAM_STOP;
+    if (slot_skipped[slot])
+      fail($sformatf("quiet slot %0d was skipped", slot));
+    slot_cycles[slot] = BLOCK_CYCLES_MIN;
+    ending = slot_start[slot] + BLOCK_CYCLES_MIN;
+    $display("slot %0d started at edge %0d with no uplink beat to come, so it ends at edge %0d", slot,
+             slot_start[slot], ending);
+  endtask
+
+  // A clearing write accepted at edge due with a read of BLOCK_CYCLES right behind it, or the read alone at
+  // edge due. The port must take both at the planned edges.
+  task automatic peak_access(longint due, bit clear, output bit [31:0] value, input bit [31:0] data = 0);
+    int first;
+    first = config_accepts.size();
+    if (clear)
+      config_queue.push_back(beat(1, ADDR_BLOCK_CYCLES, data, 0, due));
+    config_queue.push_back(beat(0, ADDR_BLOCK_CYCLES, 0, 0, due));
+    wait_config();
+    value = last_response;
+    if (config_accepts.size() != first + 1 + int'(clear))
+      fail("bench lost a beat to BLOCK_CYCLES");
+    else if (config_accepts[first] != due || (clear && config_accepts[first + 1] != due + 2))
+      fail($sformatf("beats to BLOCK_CYCLES planned from edge %0d were accepted at edges %0d and %0d", due,
+                     config_accepts[first], config_accepts[config_accepts.size() - 1]));
+    else if (clear)
+      $display("BLOCK_CYCLES cleared at edge %0d and read at edge %0d: %0d", due, due + 2, value);
+    else
+      $display("BLOCK_CYCLES read at edge %0d: %0d", due, value);
+  endtask
+
+  function automatic void expect_peak(bit [31:0] value, int expected, string what);
+    if (value !== 32'(expected))
+      fail($sformatf("BLOCK_CYCLES read %0d %s, expected %0d", value, what, expected));
+  endfunction
+
+  // A quiet slot's length holds only if no uplink beat came during its passes.
+  function automatic void check_quiet_slots();
+    foreach (slot_cycles[n]) begin
+      if (slot_cycles[n] == 0)
+        continue;
+      foreach (ul_accept_cycle[s])
+        if (ul_accept_cycle[s] >= slot_start[n] + TERM_CYCLES - SAMPLE_GAP
+            && ul_accept_cycle[s] <= slot_start[n] + slot_cycles[n])
+          fail($sformatf("bench let uplink sample %0d in at edge %0d, during quiet slot %0d", s,
+                         ul_accept_cycle[s], n));
+    end
+  endfunction
+
+  task automatic peak_clear_checks();
+    bit [31:0] peak;
+    bit [31:0] value;
+    bit [7:0] others [$];
+    bit [31:0] others_value [$];
+    int slot;
+    longint ending;
+    wait_slots_idle();
+
+    // the peak of the slots so far, which reads and writes to other addresses leave alone
+    read_register(ADDR_BLOCK_CYCLES, peak);
+    if (peak == 0)
+      fail("BLOCK_CYCLES reads 0 after slots have run");
+    others = '{ADDR_SLOT_COUNT, 8'h07, 8'h16, 8'h86, ADDR_STATUS, ADDR_CONTROL, 8'h0e, 8'h26, 8'h46};
+    foreach (others[i]) begin
+      read_register(others[i], value);
+      others_value.push_back(value);
+    end
+    foreach (others[i])
+      configure(1, others[i], others_value[i]);
+    wait_config();
+    read_register(ADDR_BLOCK_CYCLES, value);
+    expect_peak(value, peak, "after writes next to its address");
+    read_register(ADDR_BLOCK_CYCLES, value);
+    expect_peak(value, peak, "after a read of it");
+
+    // clear, then a read right behind it and one later, with no slot running
+    peak_access(cycle + 16, 1, value);
+    expect_peak(value, 0, "right after a clear");
+    wait_cycles(300);
+    read_register(ADDR_BLOCK_CYCLES, value);
+    expect_peak(value, 0, "after a clear with no slot since");
+
+    // a read one edge before the slot ends, and one after
+    quiet_slot(slot, ending);
+    peak_access(ending - 1, 0, value);
+    expect_peak(value, 0, "one edge before the slot's end");
+    read_register(ADDR_BLOCK_CYCLES, value);
+    expect_peak(value, BLOCK_CYCLES_MIN, "after a slot with no stall");
+
+    // the slot ends at the write's acceptance edge a, so the clear removes it
+    quiet_slot(slot, ending);
+    peak_access(ending, 1, value, 32'hffff_ffff);
+    expect_peak(value, 0, "after a clear at the slot's end edge");
+
+    // The slot ends at edge a + 1, in the write's own cycle. The clear wins, and the register stays 0 until a
+    // later slot ends.
+    quiet_slot(slot, ending);
+    peak_access(ending - 1, 1, value, next_random());
+    expect_peak(value, 0, "after a clear one edge before the slot's end");
+    wait_cycles(400);
+    read_register(ADDR_BLOCK_CYCLES, value);
+    expect_peak(value, 0, "while no slot has ended since a clear that met a slot's end");
+
+    // the slot ends at edge a + 2 and opens the new window, which the read right behind the write sees
+    quiet_slot(slot, ending);
+    peak_access(ending - 2, 1, value, next_random());
+    expect_peak(value, BLOCK_CYCLES_MIN, "at the end of the slot that followed a clear by two edges");
+
+    // a later slot with uplink beats in its passes sets the peak again
+    set_ul_mode(STREAM_FAST);
+    set_dl_mode(STREAM_FAST);
+    wait_slot_decided(slot + 1);
+    wait_cycles(T_SLOT);
+    read_register(ADDR_BLOCK_CYCLES, value);
+    if (value < BLOCK_CYCLES_MIN || value > BLOCK_CYCLES_MAX)
+      fail($sformatf("BLOCK_CYCLES read %0d after a slot with stalls, expected %0d..%0d", value, BLOCK_CYCLES_MIN,
+                     BLOCK_CYCLES_MAX));
+    $display("BLOCK_CYCLES %0d before the clear, %0d after a slot with stalls", peak, value);
+    check_quiet_slots();
+    wait_ul(ul_count + BLOCK);
+    drain();
+  endtask
+
   task automatic test_config();
     bit [31:0] value;
     int gap;
@@ -1795,6 +1992,7 @@ module pimc_tb;
     read_register(ADDR_SLOT_COUNT, value);
     wait_ul(BLOCK + 255);
     drain();
+    peak_clear_checks();
   endtask
 
   // MBIST in mid-traffic, the resets alone afterwards, IDCODE and BYPASS.
