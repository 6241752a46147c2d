// Gate-level bench of the final netlist for the scan shift, MBIST and unknown-output checks.
`timescale 1ns / 1ps

module pimc_netlist_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam logic [31:0] IDCODE = 32'h1504_3001;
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

  // The tester drives tck with clk during shift.
  logic shift_clocks = 1'b0;
  wire tck = shift_clocks ? clk : tck_free;

  pimc dut (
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

  always #10.0 tck_free = ~tck_free;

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
  // Both resets at their minimum length from an unknown start, then light traffic on every interface. No
  // control output may be unknown once its reset has ended.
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

  task automatic send_downlink(input logic user, input logic [63:0] data);
    @(negedge clk);
    dl_tuser = user;
    dl_tdata = data;
    dl_tvalid = 1'b1;
    for (int wait_count = 0; wait_count < 2000; wait_count++) begin
      @(posedge clk);
      if (dl_tready === 1'b1) begin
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
    for (int wait_count = 0; wait_count < 2000; wait_count++) begin
      @(posedge clk);
      if (ul_in_tready === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    ul_in_tvalid = 1'b0;
  endtask

  task automatic unknown_test();
    logic [63:0] captured;
    logic out;
    // Power-up order of the interface note: rst_n rises at least 3 clk periods after trst_n, so that the MBIST
    // start bit, which Test-Logic-Reset clears on a tck edge, has crossed the start synchroniser.
    fork
      begin
        repeat (16) @(posedge clk);
        wait (trst_n === 1'b1);
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        watch_core = 1'b1;
      end
      begin
        repeat (2) @(posedge tck_free);
        @(negedge tck_free);
        trst_n = 1'b1;
        watch_tap = 1'b1;
      end
    join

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
        tap_step(1'b0, 1'b0, out);
        tap_data(32, 64'h0, captured);
        $display("IDCODE after reset %08h", captured[31:0]);
      end
    join
    wait (core_checks >= 2000 && tap_checks >= 60);
    $display("UNKNOWN checks: %0d clk cycles, %0d tck cycles, %0d unknown, %0d read responses", core_checks,
             tap_checks, unknown_count, responses);
    $display("RESULT DONE");
  endtask

endmodule
