// Unit testbench of the MBIST controller, TAP, wrappers and synchronisers.
`timescale 1ps / 1ps

module testlogic_tb;

  localparam int NUM_MACROS = 11;
  localparam int CLK_HALF_LOW = 470;
  localparam int CLK_HALF_HIGH = 471;
  localparam int TCK_HALF = 10000;
  localparam int RESET_CYCLES = 16;
  localparam logic [3:0] REVISION = 4'h4;
  localparam logic [31:0] IDCODE_VALUE = {REVISION, 28'h504_3001};
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic core_rst;

  always begin
    #CLK_HALF_LOW clk = 1'b1;
    #CLK_HALF_HIGH clk = 1'b0;
  end

  always begin
    #TCK_HALF tck = 1'b1;
    #TCK_HALF tck = 1'b0;
  end

  pimc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // TEST LOGIC
  logic mbist_start_tck;
  logic mbist_start_clk;
  logic mbist_done_tck;
  logic active;
  logic done;
  logic hold;
  logic bist_ce;
  logic bist_we;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [NUM_MACROS-1:0] fail;
  logic [NUM_MACROS-1:0] fail_status;

  pimc_tap #(.NUM_MACROS(NUM_MACROS)) u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .version         (REVISION),
    .mbist_start     (mbist_start_tck),
    .mbist_done_sync (mbist_done_tck),
    .mbist_fail      (fail_status)
  );

  pimc_sync u_start_sync (
    .clk (clk),
    .d   (mbist_start_tck),
    .q   (mbist_start_clk)
  );

  pimc_sync u_done_sync (
    .clk (tck),
    .d   (done),
    .q   (mbist_done_tck)
  );

  pimc_mbist #(.NUM_MACROS(NUM_MACROS)) u_mbist (
    .clk         (clk),
    .rst         (core_rst),
    .start_level (mbist_start_clk),
    .active      (active),
    .done        (done),
    .hold        (hold),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .fail        (fail),
    .fail_status (fail_status)
  );

  // MACROS
  // Functional inputs are shared; each macro takes the low bits of the address and data.
  logic func_clk_en = 1'b0;
  logic func_ce = 1'b0;
  logic func_we = 1'b0;
  logic func_ren = 1'b0;
  logic [7:0] func_addr = '0;
  logic [7:0] func_raddr = '0;
  logic [255:0] func_wdata = '0;
  logic [127:0] rdata_bw [3];
  logic [127:0] rdata_ws [3];
  logic [255:0] rdata_spectra;
  logic [63:0] rdata_uplink;
  logic [63:0] rdata_line128;
  logic [63:0] rdata_line64;
  logic [45:0] rdata_line32;

  for (genvar m = 0; m < 3; m++) begin : g_basis
    pimc_sram_sp #(.WORDS(256), .DATA_WIDTH(128)) u_sram (
      .clk (clk), .scan_en (scan_en), .rst (core_rst),
      .clk_en (func_clk_en), .ce (func_ce), .we (func_we), .addr (func_addr), .wdata (func_wdata[127:0]),
      .rdata (rdata_bw[m]),
      .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[m])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_weight
    pimc_sram_sp #(.WORDS(256), .DATA_WIDTH(128)) u_sram (
      .clk (clk), .scan_en (scan_en), .rst (core_rst),
      .clk_en (func_clk_en), .ce (func_ce), .we (func_we), .addr (func_addr), .wdata (func_wdata[127:0]),
      .rdata (rdata_ws[m]),
      .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[3+m])
    );
  end

  pimc_sram_sp #(.WORDS(64), .DATA_WIDTH(256)) u_spectra (
    .clk (clk), .scan_en (scan_en), .rst (core_rst),
    .clk_en (func_clk_en), .ce (func_ce), .we (func_we), .addr (func_addr[5:0]), .wdata (func_wdata),
    .rdata (rdata_spectra),
    .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[6])
  );

  pimc_sram_sp #(.WORDS(256), .DATA_WIDTH(64)) u_uplink (
    .clk (clk), .scan_en (scan_en), .rst (core_rst),
    .clk_en (func_clk_en), .ce (func_ce), .we (func_we), .addr (func_addr), .wdata (func_wdata[63:0]),
    .rdata (rdata_uplink),
    .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[7])
  );

  pimc_sram_tp #(.WORDS(128), .DATA_WIDTH(64)) u_line128 (
    .clk (clk), .scan_en (scan_en), .rst (core_rst),
    .clk_en (func_clk_en), .wen (func_ce && func_we), .waddr (func_addr[6:0]), .wdata (func_wdata[63:0]),
    .ren (func_ren), .raddr (func_raddr[6:0]), .rdata (rdata_line128),
    .bist_active (active), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[8])
  );

  pimc_sram_tp #(.WORDS(64), .DATA_WIDTH(64)) u_line64 (
    .clk (clk), .scan_en (scan_en), .rst (core_rst),
    .clk_en (func_clk_en), .wen (func_ce && func_we), .waddr (func_addr[5:0]), .wdata (func_wdata[63:0]),
    .ren (func_ren), .raddr (func_raddr[5:0]), .rdata (rdata_line64),
    .bist_active (active), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[9])
  );

  pimc_sram_tp #(.WORDS(32), .DATA_WIDTH(46)) u_line32 (
    .clk (clk), .scan_en (scan_en), .rst (core_rst),
    .clk_en (func_clk_en), .wen (func_ce && func_we), .waddr (func_addr[4:0]), .wdata (func_wdata[45:0]),
    .ren (func_ren), .raddr (func_raddr[4:0]), .rdata (rdata_line32),
    .bist_active (active), .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect), .bist_fail (fail[10])
  );

  // MONITORS
  int cycle = 0;
  int runs_started = 0;
  int run_start_cycle = 0;
  int run_cycles = 0;
  int active_cycles = 0;
  int start_rise_cycle = 0;
  int transfer_cycles = 0;
  logic done_seen = 1'b0;
  logic hold_seen = 1'b0;
  logic start_clk_seen = 1'b0;

  // Counting starts after the first reset, because registers start from random values.
  logic monitor_on = 1'b0;

  always @(posedge clk iff monitor_on) begin
    cycle <= cycle + 1;
    hold_seen <= hold;
    done_seen <= done;
    start_clk_seen <= mbist_start_tck;
    if (mbist_start_tck && !start_clk_seen) begin
      start_rise_cycle <= cycle;
    end
    if (hold && !hold_seen) begin
      runs_started <= runs_started + 1;
      run_start_cycle <= cycle;
      transfer_cycles <= cycle - start_rise_cycle;
    end
    if (done && !done_seen) begin
      run_cycles <= cycle - run_start_cycle;
    end
    if (active && hold) begin
      active_cycles <= active_cycles + 1;
    end
  end

  // BIST accesses must stay away from the words above a macro's size.
  always @(posedge clk) begin
    if (u_spectra.macro_ce && active && bist_addr >= 8'd64) begin
      $error("spectra macro enabled at BIST address %0d", bist_addr);
    end
    if (u_line32.macro_wen && active && bist_addr >= 8'd32) begin
      $error("line32 written at BIST address %0d", bist_addr);
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // TAP ACCESS
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle; returns the captured bits.
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] unused;
    scan_ir(value, unused);
  endtask

  task automatic set_start(input logic level);
    logic [63:0] unused;
    load_ir(IR_MBIST_CTRL);
    scan_dr(1, {63'd0, level}, unused);
  endtask

  task automatic read_status(output logic [NUM_MACROS+1:0] status);
    logic [63:0] captured;
    load_ir(IR_MBIST_STATUS);
    scan_dr(NUM_MACROS + 2, '0, captured);
    status = captured[NUM_MACROS+1:0];
  endtask

  task automatic poll_done(output logic [NUM_MACROS+1:0] status);
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[0]) begin
        break;
      end
    end
  endtask

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    #123;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #77;
    rst_n = 1'b1;
    wait (!core_rst);
    @(posedge clk);
  endtask

  task automatic tap_reset();
    @(negedge tck);
    #3000;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #5000;
    trst_n = 1'b1;
    tms = 1'b0;
    repeat (2) @(posedge tck);
  endtask

  task automatic both_resets();
    fork
      core_reset();
      tap_reset();
    join
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Runs MBIST through the TAP and returns the status read back.
  task automatic run_mbist(output logic [NUM_MACROS+1:0] status);
    set_start(1'b1);
    poll_done(status);
  endtask

  // FUNCTIONAL ACCESS
  task automatic func_write(input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    func_clk_en = 1'b1;
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = address;
    func_wdata = data;
    @(negedge clk);
    func_clk_en = 1'b0;
    func_ce = 1'b0;
    func_we = 1'b0;
  endtask

  task automatic func_read(input logic [7:0] address);
    @(negedge clk);
    func_clk_en = 1'b1;
    func_ce = 1'b1;
    func_ren = 1'b1;
    func_addr = address;
    func_raddr = address;
    @(negedge clk);
    func_clk_en = 1'b0;
    func_ce = 1'b0;
    func_ren = 1'b0;
  endtask

  function automatic logic [255:0] pattern(input logic [7:0] address);
    return {8{address ^ 8'h5A, 24'hC3_96E1 ^ {3{address}}}};
  endfunction

  // TESTS
  logic [3:0] ir_captured;
  logic [63:0] dr_captured;
  logic [255:0] want_word;
  logic [NUM_MACROS+1:0] status;
  logic [NUM_MACROS+1:0] expected;
  int runs_before;
  int reset_run_cycles;
  int access_start_cycle;

  initial begin
    $display("testlogic: start");
    both_resets();
    monitor_on = 1'b1;

    // reset synchroniser and bypass
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check("reset_sync_two_stages_not_yet", !core_rst);
    @(posedge clk);
    #1;
    check("reset_sync_two_stages_asserted", core_rst);
    rst_n = 1'b1;
    test_mode = 1'b1;
    #1;
    check("reset_sync_test_mode_bypass_release", !core_rst);
    rst_n = 1'b0;
    #1;
    check("reset_sync_test_mode_bypass_assert", core_rst);
    test_mode = 1'b0;
    rst_n = 1'b1;
    wait_cycles(3);
    check("reset_sync_released", !core_rst);

    // wrappers in functional use
    for (int a = 0; a < 4; a++) begin
      func_write(8'(a), pattern(8'(a)));
    end
    func_write(8'd1, ~pattern(8'd1));
    for (int a = 0; a < 4; a++) begin
      logic [255:0] want;
      want = (a == 1) ? ~pattern(8'd1) : pattern(8'(a));
      func_read(8'(a));
      check($sformatf("wrapper_read_word_%0d", a),
            rdata_bw[0] == want[127:0] && rdata_bw[1] == want[127:0] && rdata_bw[2] == want[127:0] &&
            rdata_ws[0] == want[127:0] && rdata_ws[1] == want[127:0] && rdata_ws[2] == want[127:0] &&
            rdata_spectra == want && rdata_uplink == want[63:0] && rdata_line128 == want[63:0] &&
            rdata_line64 == want[63:0] && rdata_line32 == want[45:0]);
    end

    // with clk_en low the gated clock stops: no write, and the read data holds
    @(negedge clk);
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = 8'd2;
    func_wdata = '0;
    @(negedge clk);
    func_ce = 1'b0;
    func_we = 1'b0;
    want_word = pattern(8'd3);
    check("wrapper_gated_read_data_holds", rdata_spectra == want_word && rdata_line32 == want_word[45:0]);
    func_read(8'd2);
    want_word = pattern(8'd2);
    check("wrapper_gated_write_ignored", rdata_bw[2] == want_word[127:0] && rdata_line64 == want_word[63:0]);

    // TAP: IDCODE is the reset instruction, and Capture-IR loads 0001
    scan_dr(32, '0, dr_captured);
    check("tap_idcode_after_trst", dr_captured[31:0] == IDCODE_VALUE);
    scan_ir(IR_BYPASS, ir_captured);
    check("tap_capture_ir", ir_captured == 4'b0001);
    scan_dr(9, 64'h0A5, dr_captured);
    check("tap_bypass", dr_captured[8:0] == {8'hA5, 1'b0});
    scan_ir(4'h3, ir_captured);
    scan_dr(9, 64'h15A, dr_captured);
    check("tap_unused_instruction_is_bypass", dr_captured[8:0] == {8'h5A, 1'b0});
    load_ir(IR_IDCODE);
    scan_dr(32, '0, dr_captured);
    check("tap_idcode_loaded", dr_captured[31:0] == IDCODE_VALUE);
    load_ir(IR_BYPASS);
    tap_reset_by_tms();
    scan_dr(32, '0, dr_captured);
    check("tap_idcode_after_tms_reset", dr_captured[31:0] == IDCODE_VALUE);
    read_status(status);
    check("status_idle", status == '0);

    // MBIST through the TAP
    runs_before = runs_started;
    access_start_cycle = cycle;
    run_mbist(status);
    $display("FIGURE mbist_tap_access_cycles %0d", cycle - access_start_cycle);
    check("mbist_pass_status", status == {{NUM_MACROS{1'b0}}, 1'b0, 1'b1});
    check("mbist_one_run", runs_started == runs_before + 1);
    check("mbist_hold_after_run", hold && !active);
    $display("FIGURE mbist_run_cycles %0d", run_cycles);
    $display("FIGURE mbist_active_cycles %0d", active_cycles);
    $display("FIGURE mbist_start_transfer_cycles %0d", transfer_cycles);
    check("mbist_run_length", run_cycles == 2562 && active_cycles == 2561);
    load_ir(IR_MBIST_CTRL);
    scan_dr(1, 64'd1, dr_captured);
    check("mbist_ctrl_reads_start_level", dr_captured[0] == 1'b1);

    // trst_n alone: the core keeps its result and a new rising start level starts nothing
    runs_before = runs_started;
    tap_reset();
    tap_idle(2);
    check("trst_clears_start_level", !mbist_start_tck);
    check("trst_keeps_core_result", done && hold);
    read_status(status);
    check("trst_status_still_done", status == {{NUM_MACROS{1'b0}}, 1'b0, 1'b1});
    set_start(1'b1);
    wait_cycles(3000);
    check("trst_no_second_run", runs_started == runs_before && !active);

    // rst_n alone with the start level still high: no restart
    runs_before = runs_started;
    core_reset();
    check("rst_clears_result", !done && !hold && !active);
    wait_cycles(3000);
    check("rst_no_restart", runs_started == runs_before && !active && !hold);
    read_status(status);
    check("rst_status_cleared", status == '0);

    // first cycle after each reset ends
    tap_reset();
    scan_dr(32, '0, dr_captured);
    check("tap_access_right_after_trst", dr_captured[31:0] == IDCODE_VALUE);
    core_reset();
    func_write(8'd7, pattern(8'd7));
    func_read(8'd7);
    want_word = pattern(8'd7);
    check("wrapper_access_right_after_rst", rdata_uplink == want_word[63:0]);

    // rst_n alone in mid-run: the run stops and does not start again
    both_resets();
    runs_before = runs_started;
    set_start(1'b1);
    wait (active);
    wait_cycles(1000);
    core_reset();
    check("rst_mid_run_stops", !active && !done && !hold);
    wait_cycles(3000);
    check("rst_mid_run_no_restart", runs_started == runs_before + 1 && !active);

    // rst_n alone in each cycle of the start transfer
    for (int offset = 0; offset < 5; offset++) begin
      both_resets();
      runs_before = runs_started;
      set_start(1'b1);
      @(posedge clk iff mbist_start_tck);
      wait_cycles(offset);
      core_reset();
      reset_run_cycles = 0;
      for (int i = 0; i < 3000; i++) begin
        @(posedge clk);
        if (active || hold) begin
          reset_run_cycles++;
        end
      end
      check($sformatf("rst_during_start_transfer_cycle_%0d", offset),
            reset_run_cycles == 0 && !done && runs_started <= runs_before + 1);
    end

    // trst_n alone in each cycle of the start transfer: the edge was made, so exactly one run finishes
    for (int offset = 0; offset < 5; offset++) begin
      both_resets();
      runs_before = runs_started;
      set_start(1'b1);
      @(posedge clk iff mbist_start_tck);
      wait_cycles(offset);
      tap_reset();
      wait (done);
      wait_cycles(3000);
      read_status(status);
      check($sformatf("trst_during_start_transfer_cycle_%0d", offset),
            runs_started == runs_before + 1 && status == {{NUM_MACROS{1'b0}}, 1'b0, 1'b1} && !active);
    end

    // stuck read bit in each macro in turn
    for (int m = 0; m < NUM_MACROS; m++) begin
      both_resets();
      inject_stuck_bit(m, m % 2 == 0);
      run_mbist(status);
      release_stuck_bit(m);
      expected = {NUM_MACROS'(1) << m, 1'b1, 1'b1};
      check($sformatf("mbist_stuck_bit_macro_%0d", m), status == expected);
    end

    // a clean run after the stuck bits
    both_resets();
    run_mbist(status);
    check("mbist_clean_after_faults", status == {{NUM_MACROS{1'b0}}, 1'b0, 1'b1});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // FAULT INJECTION
  logic stuck_level = 1'b0;

  task automatic inject_stuck_bit(input int macro, input logic level);
    stuck_level = level;
    case (macro)
      0: force g_basis[0].u_sram.macro_rdata[17] = stuck_level;
      1: force g_basis[1].u_sram.macro_rdata[127] = stuck_level;
      2: force g_basis[2].u_sram.macro_rdata[64] = stuck_level;
      3: force g_weight[0].u_sram.macro_rdata[0] = stuck_level;
      4: force g_weight[1].u_sram.macro_rdata[99] = stuck_level;
      5: force g_weight[2].u_sram.macro_rdata[33] = stuck_level;
      6: force u_spectra.macro_rdata[200] = stuck_level;
      7: force u_uplink.macro_rdata[63] = stuck_level;
      8: force u_line128.macro_rdata[5] = stuck_level;
      9: force u_line64.macro_rdata[40] = stuck_level;
      default: force u_line32.macro_rdata[45] = stuck_level;
    endcase
  endtask

  task automatic release_stuck_bit(input int macro);
    case (macro)
      0: release g_basis[0].u_sram.macro_rdata[17];
      1: release g_basis[1].u_sram.macro_rdata[127];
      2: release g_basis[2].u_sram.macro_rdata[64];
      3: release g_weight[0].u_sram.macro_rdata[0];
      4: release g_weight[1].u_sram.macro_rdata[99];
      5: release g_weight[2].u_sram.macro_rdata[33];
      6: release u_spectra.macro_rdata[200];
      7: release u_uplink.macro_rdata[63];
      8: release u_line128.macro_rdata[5];
      9: release u_line64.macro_rdata[40];
      default: release u_line32.macro_rdata[45];
    endcase
  endtask

  // WATCHDOG
  initial begin
    #2_000_000_000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
