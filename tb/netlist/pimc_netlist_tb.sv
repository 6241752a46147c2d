// Gate-level bench of the final netlist for the scan shift, MBIST and unknown-output checks.
`timescale 1ns / 1ps

module pimc_netlist_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam logic [31:0] IDCODE = 32'h7504_3001;
  localparam longint MBIST_LIMIT = 50000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] dl_tdata = '0;
  logic dl_tuser = 1'b0;
  logic dl_tvalid = 1'b0;
  wire dl_tready;
  logic [31:0] ul_in_tdata = '0;
  logic ul_in_tvalid = 1'b0;
  wire ul_in_tready;
  wire [31:0] ul_out_tdata;
  wire ul_out_tuser;
  wire ul_out_tvalid;
  logic tck_free = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic trst_n = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // The tester drives tck with clk during shift, tck_offset later (earlier when negative).
  logic shift_clocks = 1'b0;
  logic tck_shift = 1'b0;
  realtime tck_offset = 0.0;
  wire tck = !shift_clocks ? tck_free : tck_offset == 0.0 ? clk : tck_shift;

  // The top module of the level under test, which the checks define
  `NETLIST_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .dl_tdata(dl_tdata),
    .dl_tuser(dl_tuser),
    .dl_tvalid(dl_tvalid),
    .dl_tready(dl_tready),
    .ul_in_tdata(ul_in_tdata),
    .ul_in_tvalid(ul_in_tvalid),
    .ul_in_tready(ul_in_tready),
    .ul_out_tdata(ul_out_tdata),
    .ul_out_tuser(ul_out_tuser),
    .ul_out_tvalid(ul_out_tvalid),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // CLOCKS
  // 941 ps for clk, split into whole picoseconds, and 20 ns for tck.
  realtime clk_low = 0.470;
  realtime clk_high = 0.471;

  always begin
    #(clk_low) clk = 1'b1;
    #(clk_high) clk = 1'b0;
  end

  // A parked tck stays low, and rises again on its own grid.
  bit tck_parked = 1'b0;

  always #10.0 begin
    if (tck_free || !tck_parked) begin
      tck_free = ~tck_free;
    end
  end

  // Each clk edge sets the matching tck edge. A lead is timed from the clk edge half a period before.
  always @(clk) begin
    if (shift_clocks && tck_offset != 0.0) begin
      fork
        begin
          automatic logic level = tck_offset > 0.0 ? clk : ~clk;
          #(tck_offset > 0.0 ? tck_offset : (clk ? clk_high : clk_low) + tck_offset);
          tck_shift = level;
        end
      join_none
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint tck_cycle = 0;
  always @(posedge tck) tck_cycle <= tck_cycle + 1;

  // TEST SELECTION
  string test;
  realtime watchdog_ns = 400000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("RESULT FAIL watchdog after %0.0f ns", watchdog_ns);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    case (test)
      "scan": scan_test();
      "mbist": mbist_test();
      "unknown": unknown_test();
      default: $display("RESULT FAIL no test named '%s'", test);
    endcase
    $finish;
  end

  // SCAN SHIFT
  // Random bits go into every chain at once. A chain of L flops must give back bit t at shift L + t, inverted
  // when L is odd, because every scan flop has only QN. The delay is found by search, so a wrong chain shows its
  // real length.
  task automatic scan_test();
    int length [CHAINS];
    int longest = 0;
    int total;
    int offset_ps = 0;
    bit stimulus [CHAINS][$];
    bit response [CHAINS][$];
    logic [15:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("RESULT FAIL no length given for chain %0d", c);
        return;
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    total = longest + WINDOW;

    clk_low = 5.0;
    clk_high = 5.0;
    void'($value$plusargs("tck_offset_ps=%d", offset_ps));
    if (offset_ps <= -5000 || offset_ps >= 5000) begin
      $display("RESULT FAIL tck offset %0d ps is not within half a shift period", offset_ps);
      return;
    end
    tck_offset = offset_ps / 1000.0;
    $display("SCAN tck offset %0d ps", offset_ps);
    shift_clocks = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge clk);

    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      bits = 16'($urandom);
      for (int c = 0; c < CHAINS; c++) begin
        response[c].push_back(scan_out[c] === 1'b1);
        stimulus[c].push_back(bits[c]);
      end
      scan_in = bits;
    end

    for (int c = 0; c < CHAINS; c++) begin
      int measured = -1;
      int inverted = -1;
      for (int delay = 1; delay <= total - WINDOW / 2 && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match = 1'b1;
          for (int r = total - WINDOW / 2; r < total && match; r++) begin
            if (response[c][r] != (stimulus[c][r - delay] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            measured = delay;
            inverted = polarity;
          end
        end
      end
      $display("SCAN chain %0d length %0d measured %0d inverted %0d", c, length[c], measured, inverted);
    end
    $display("RESULT DONE %0d shift cycles", total);
  endtask

  // TEST ACCESS PORT
  // TMS and TDI change on the falling edge of tck, and TDO is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Starts and ends in Run-Test/Idle. capture_cycle is the clk count at the edge that leaves Capture-DR, and
  // update_cycle at the edge that leaves Update-DR.
  longint capture_cycle;
  longint update_cycle;

  task automatic tap_data(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    update_cycle = cycle;
  endtask

  // MBIST THROUGH THE TAP
  function automatic string bit_text(logic [63:0] value, int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  task automatic mbist_test();
    int macros = 11;
    int width;
    logic [63:0] captured;
    logic [3:0] instruction;
    logic out;
    longint started;
    bit done = 1'b0;
    void'($value$plusargs("macros=%d", macros));
    width = macros + 2;

    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (400) @(posedge clk);

    // IDCODE is the reset instruction, and again when selected.
    tap_step(1'b0, 1'b0, out);
    tap_data(32, 64'h0, captured);
    $display("IDCODE after reset %08h", captured[31:0]);
    tap_instruction(4'h1, instruction);
    $display("CAPTURE_IR %b", instruction);
    tap_data(32, 64'h0, captured);
    $display("IDCODE selected %08h", captured[31:0]);

    tap_instruction(4'h9, instruction);
    tap_data(width, 64'h0, captured);
    $display("STATUS before start %s", bit_text(captured, width));

    tap_instruction(4'h8, instruction);
    tap_data(1, 64'h1, captured);
    started = update_cycle;

    tap_instruction(4'h9, instruction);
    while (!done) begin
      tap_data(width, 64'h0, captured);
      done = captured[0] === 1'b1;
      if (!done && capture_cycle - started > MBIST_LIMIT) begin
        $display("MBIST not done %0d cycles after the start", capture_cycle - started);
        $display("RESULT DONE");
        return;
      end
    end
    $display("MBIST done within %0d cycles of the start, status %s", capture_cycle - started,
             bit_text(captured, width));
    for (int m = 0; m < macros; m++) begin
      $display("MACRO %0d fail %b", m, captured[m + 2]);
    end
    $display("RESULT DONE");
  endtask

  // CONTROL OUTPUTS AFTER RESET
  // Both resets from power-up at their minimum lengths, released in the scenario's order with tck running or
  // parked low, then light traffic on every interface. No control output may be unknown once its reset has
  // ended.
  localparam int BEAT_LIMIT = 600;
  localparam int PARKED_CLK_CYCLES = 2000;
  localparam realtime TRST_NS = 40.0;

  bit watch_core = 1'b0;
  bit watch_tap = 1'b0;
  int unknown_count = 0;
  longint core_checks = 0;
  longint tap_checks = 0;

  always @(negedge clk) begin
    if (watch_core) begin
      core_checks++;
      if ($isunknown({dl_tready, ul_in_tready, ul_out_tvalid, ul_out_tuser})) begin
        if (unknown_count < 10) begin
          $display("UNKNOWN at clk cycle %0d: dl_tready %b ul_in_tready %b ul_out_tvalid %b ul_out_tuser %b",
                   cycle, dl_tready, ul_in_tready, ul_out_tvalid, ul_out_tuser);
        end
        unknown_count++;
      end
    end
  end

  always @(posedge tck_free) begin
    if (watch_tap) begin
      tap_checks++;
      if ($isunknown(tdo)) begin
        if (unknown_count < 10) begin
          $display("UNKNOWN at tck cycle %0d: tdo %b", tck_cycle, tdo);
        end
        unknown_count++;
      end
    end
  end

  int responses = 0;

  always @(posedge clk) begin
    if (watch_core && ul_out_tvalid === 1'b1 && ul_out_tuser === 1'b1) begin
      $display("RESPONSE %08h at clk cycle %0d", ul_out_tdata, cycle);
      responses++;
    end
  end

  // First TREADY after rst_n, in clk cycles from its release
  longint release_cycle = 0;
  longint dl_ready_cycle = -1;
  longint ul_ready_cycle = -1;

  always @(posedge clk) begin
    if (watch_core && dl_tready === 1'b1 && dl_ready_cycle < 0) begin
      dl_ready_cycle = cycle - release_cycle;
    end
    if (watch_core && ul_in_tready === 1'b1 && ul_ready_cycle < 0) begin
      ul_ready_cycle = cycle - release_cycle;
    end
  end

  // A beat that is not taken within BEAT_LIMIT cycles is withdrawn and counted as refused.
  int beats_offered = 0;
  int beats_taken = 0;

  task automatic send_downlink(input logic user, input logic [63:0] data);
    @(negedge clk);
    dl_tuser = user;
    dl_tdata = data;
    dl_tvalid = 1'b1;
    beats_offered++;
    for (int wait_count = 0; wait_count < BEAT_LIMIT; wait_count++) begin
      @(posedge clk);
      if (dl_tready === 1'b1) begin
        beats_taken++;
        break;
      end
    end
    @(negedge clk);
    dl_tvalid = 1'b0;
  endtask

  task automatic send_uplink(input logic [31:0] data);
    @(negedge clk);
    ul_in_tdata = data;
    ul_in_tvalid = 1'b1;
    beats_offered++;
    for (int wait_count = 0; wait_count < BEAT_LIMIT; wait_count++) begin
      @(posedge clk);
      if (ul_in_tready === 1'b1) begin
        beats_taken++;
        break;
      end
    end
    @(negedge clk);
    ul_in_tvalid = 1'b0;
  endtask

  task automatic tap_reads();
    logic [63:0] captured;
    logic [3:0] instruction;
    logic out;
    int macros = 11;
    void'($value$plusargs("macros=%d", macros));
    tap_step(1'b0, 1'b0, out);
    tap_data(32, 64'h0, captured);
    $display("IDCODE after reset %08h", captured[31:0]);
    tap_instruction(4'h9, instruction);
    tap_data(macros + 2, 64'h0, captured);
    $display("MBIST_STATUS after reset %s", bit_text(captured, macros + 2));
  endtask

  // Scenarios by tck at power-up and by the reset released first. The spaced order releases rst_n 3 clk periods
  // after trst_n, as release 1.2 required.
  task automatic unknown_test();
    string scenario;
    bit parked;
    bit rst_first;
    bit spaced;
    if (!$value$plusargs("power_up=%s", scenario)) begin
      scenario = "";
    end
    case (scenario)
      "running_spaced": {parked, rst_first, spaced} = 3'b001;
      "running_trst_first": {parked, rst_first, spaced} = 3'b000;
      "running_rst_first": {parked, rst_first, spaced} = 3'b010;
      "parked_trst_first": {parked, rst_first, spaced} = 3'b100;
      "parked_rst_first": {parked, rst_first, spaced} = 3'b110;
      default: begin
        $display("RESULT FAIL no power-up scenario named '%s'", scenario);
        return;
      end
    endcase
    tck_parked = parked;
    $display("POWER_UP %s", scenario);

    // RESET RELEASE
    fork
      begin
        repeat (16) @(posedge clk);
        if (!rst_first) begin
          wait (trst_n === 1'b1);
        end
        if (spaced) begin
          repeat (3) @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        watch_core = 1'b1;
      end
      begin
        if (parked) begin
          #(TRST_NS);
        end else begin
          repeat (2) @(posedge tck_free);
          @(negedge tck_free);
        end
        trst_n = 1'b1;
        watch_tap = !parked;
      end
    join

    // TRAFFIC
    // With tck parked, the TAP is read only after the core has been watched with no tck edge at all.
    fork
      begin
        repeat (300) @(posedge clk);
        send_downlink(1'b1, 64'h0000_0000_0000_0000);
        for (int i = 0; i < 4; i++) begin
          send_uplink(32'h0123_4567 + 32'(i));
          send_downlink(1'b0, 64'h1111_2222_3333_4444 + 64'(i));
        end
        send_downlink(1'b1, 64'h0000_0001_0000_0000);
        repeat (200) @(posedge clk);
      end
      begin
        if (!parked) begin
          tap_reads();
        end
      end
    join
    if (parked) begin
      wait (core_checks >= PARKED_CLK_CYCLES);
      tck_parked = 1'b0;
      watch_tap = 1'b1;
      tap_reads();
    end
    wait (core_checks >= 2000 && tap_checks >= 60);
    $display("UNKNOWN checks: %0d clk cycles, %0d tck cycles, %0d unknown, %0d read responses", core_checks,
             tap_checks, unknown_count, responses);
    $display("TRAFFIC %0d of %0d beats taken, dl_tready high after %0d and ul_in_tready after %0d clk cycles",
             beats_taken, beats_offered, dl_ready_cycle, ul_ready_cycle);
    $display("TREADY at the end dl_tready %b ul_in_tready %b", dl_tready, ul_in_tready);
    $display("RESULT DONE");
  endtask

endmodule
