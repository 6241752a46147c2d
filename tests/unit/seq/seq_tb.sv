`timescale 1ns/1ps
// Whole-block smoke test of the sequencer, weight unit and cancellation against the reference model.
module seq_tb;

  import pimc_model_pkg::*;

  parameter int NUM_TERMS = 6;

  localparam int P_OUT = 5;
  localparam int U_UL = 2;
  localparam int G_BASIS = 48;
  localparam int T_SLOT = (NUM_TERMS + 6) * 256 + 128;
  localparam int LAG_MAX = 40 + 8 * (6 - NUM_TERMS);
  localparam longint LINE_NUMERATOR = 53125;
  localparam longint LINE_DENOMINATOR = 1536;
  localparam int ERROR_LIMIT = 10;

  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    longint position;                             // downlink sample index the beat goes before
  } config_t;

  typedef struct {
    longint cycle;
    longint sample;
    bit [31:0] word;
  } expected_t;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] dl_tdata = '0;
  logic dl_tuser = 1'b0;
  logic dl_tvalid = 1'b0;
  logic dl_tready;
  logic [31:0] ul_in_tdata = '0;
  logic ul_in_tvalid = 1'b0;
  logic ul_in_tready;
  logic [31:0] ul_out_tdata;
  logic ul_out_tuser;
  logic ul_out_tvalid;
  logic tdo;
  logic [15:0] scan_out;

  always #0.4705 clk = !clk;

  pimc #(
    .NUM_TERMS (NUM_TERMS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_tdata      (dl_tdata),
    .dl_tuser      (dl_tuser),
    .dl_tvalid     (dl_tvalid),
    .dl_tready     (dl_tready),
    .ul_in_tdata   (ul_in_tdata),
    .ul_in_tvalid  (ul_in_tvalid),
    .ul_in_tready  (ul_in_tready),
    .ul_out_tdata  (ul_out_tdata),
    .ul_out_tuser  (ul_out_tuser),
    .ul_out_tvalid (ul_out_tvalid),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // RUN SETTINGS
  int blocks = 8;
  int dl_lead = 12;                               // downlink samples ahead of the uplink
  int ul_jitter = 0;                              // extra random cycles before each uplink sample
  int amplitude = 20000;
  int mu_m = 9;
  int mu_s = 3;
  int seed = 1;

  pimc_model model;
  longint cycle = 0;
  int errors = 0;
  int dl_samples_sent = 0;
  int ul_samples_sent = 0;
  longint ul_last_accept = -1000;
  longint dl_last_sample_accept = -1000;
  longint dl_base;
  longint ul_base;
  longint ul_due;
  int next_slot = 0;
  int slots_run = 0;
  int slots_skipped = 0;
  int stall_cycles = 0;
  int max_slot_stalls = 0;
  int slot_stalls = 0;
  longint slot_start_cycle = 0;
  int slot_longest = 0;
  bit [63:0] dl_word [];
  bit [31:0] ul_word [];
  config_t config_queue [$];
  expected_t cleaned_queue [$];
  bit [32:0] response_queue [$];
  bit [31:0] last_response;
  int responses = 0;
  int cancelled = 0;
  int held_reads = 0;
  bit live = 0;
  longint ul_accept_cycle [$];
  longint dl_accept_cycle [$];
  longint slot_free = 0;
  bit dl_taken = 0;
  bit ul_taken = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [15:0] random_sample();
    int value;
    value = $urandom_range(2 * amplitude) - amplitude;
    return 16'(value);
  endfunction

  // STIMULUS
  initial begin
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("dl_lead=%d", dl_lead));
    void'($value$plusargs("ul_jitter=%d", ul_jitter));
    void'($value$plusargs("mu_m=%d", mu_m));
    void'($value$plusargs("mu_s=%d", mu_s));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("amplitude=%d", amplitude));
    void'($urandom(seed));
    model = new(NUM_TERMS);
    dl_word = new[blocks * 128];
    ul_word = new[blocks * 128 + 255];
    foreach (dl_word[i]) begin
      dl_word[i] = {random_sample(), random_sample(), random_sample(), random_sample()};
    end
    foreach (ul_word[i]) begin
      ul_word[i] = {random_sample(), random_sample()};
    end

    config_queue.push_back('{1'b1, 8'h02, 32'd1, 0});
    config_queue.push_back('{1'b1, 8'h03, 32'(mu_s * 16 + mu_m), 0});
    for (int k = 0; k < NUM_TERMS; k++) begin
      config_queue.push_back('{1'b1, 8'(8'h10 + k), 32'(24'h01_2345 * (k + 1)), 0});
    end
    config_queue.push_back('{1'b0, 8'h00, 32'd0, 300});
    config_queue.push_back('{1'b1, 8'h03, 32'(mu_s * 16 + mu_m + 1), 400});
    config_queue.push_back('{1'b0, 8'h03, 32'd0, 600});

    repeat (20) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // MONITOR
  always @(posedge clk) begin
    bit dl_accept;
    bit ul_accept;
    cycle++;
    dl_accept = dl_tvalid && dl_tready;
    ul_accept = ul_in_tvalid && ul_in_tready;
    dl_taken = dl_accept;
    ul_taken = ul_accept;

    // Uplink ready rule
    if (live && ul_in_tready === 1'b1 && cycle - ul_last_accept < 32) begin
      fail("ul_in_tready high within 31 cycles of an acceptance");
    end
    if (live && ul_in_tready !== 1'b1 && cycle - ul_last_accept >= 32) begin
      fail("ul_in_tready low more than 31 cycles after an acceptance");
    end
    if (dl_tready === 1'b1 && cycle - dl_last_sample_accept < 32) begin
      fail("dl_tready high within 31 cycles of a sample");
    end

    // Downlink acceptance
    if (dl_accept) begin
      if (dl_tuser) begin
        bit predictable;
        bit [31:0] value;
        value = model.dl_config(dl_tdata[63], dl_tdata[39:32], dl_tdata[31:0], predictable);
        if (!dl_tdata[63]) begin
          response_queue.push_back({predictable, value});
        end
        void'(config_queue.pop_front());
      end else begin
        if (cycle - dl_last_sample_accept < 32) begin
          fail($sformatf("downlink sample %0d cycles after the previous one", cycle - dl_last_sample_accept));
        end
        model.dl_sample(shortint'(dl_tdata[15:0]), shortint'(dl_tdata[31:16]), shortint'(dl_tdata[47:32]),
                        shortint'(dl_tdata[63:48]));
        dl_last_sample_accept = cycle;
        dl_accept_cycle.push_back(cycle);
        dl_samples_sent++;
      end
    end

    // Uplink acceptance and the cleaned sample it releases
    if (ul_accept) begin
      int sample;
      sample = ul_samples_sent;
      if (cycle - ul_last_accept < 32) begin
        fail($sformatf("uplink sample %0d cycles after the previous one", cycle - ul_last_accept));
      end
      model.ul_sample(shortint'(ul_in_tdata[15:0]), shortint'(ul_in_tdata[31:16]));
      if (sample >= 255) begin
        cleaned_queue.push_back('{cycle + P_OUT, sample - 255, model.cleaned(sample - 255)});
      end
      ul_last_accept = cycle;
      ul_accept_cycle.push_back(cycle);
      ul_samples_sent++;
      ul_due = ul_base + (longint'(ul_samples_sent) * LINE_NUMERATOR) / LINE_DENOMINATOR
               + (ul_jitter > 0 ? longint'($urandom_range(ul_jitter)) : 0);
    end

    // Slot events, taken from the sequencer's decision in this cycle and held to the start and skip rules
    begin
      int last;
      longint ready;
      int counted;
      bit due;
      bit skip_due;
      last = 128 * next_slot + 127;
      due = 0;
      skip_due = 0;
      if (ul_accept_cycle.size() > last && dl_accept_cycle.size() > last) begin
        ready = ul_accept_cycle[last] + U_UL;
        if (dl_accept_cycle[last] + G_BASIS > ready) begin
          ready = dl_accept_cycle[last] + G_BASIS;
        end
        if (slot_free > ready) begin
          ready = slot_free;
        end
        due = ready <= cycle;
        counted = 0;
        foreach (ul_accept_cycle[i]) begin
          if (ul_accept_cycle[i] <= cycle - U_UL) begin
            counted++;
          end
        end
        skip_due = counted - (last + 1) > LAG_MAX;
        if (ready < cycle) begin
          fail($sformatf("slot %0d due at cycle %0d has not started", next_slot, ready));
        end
      end
      if (due != (dut.u_sequencer.start || dut.u_sequencer.skip)) begin
        fail($sformatf("slot %0d decided %0s", next_slot, due ? "late" : "early"));
      end else if (due && skip_due != dut.u_sequencer.skip) begin
        fail($sformatf("slot %0d skip decision %0d, rule gives %0d", next_slot, dut.u_sequencer.skip, skip_due));
      end
      if (due) begin
        slot_free = skip_due ? cycle + 1 : cycle + T_SLOT;
      end
    end
    if (dut.u_sequencer.start || dut.u_sequencer.skip) begin
      model.run_slot(next_slot, dut.u_sequencer.skip);
      if (dut.u_sequencer.skip) begin
        slots_skipped++;
        $display("slot %0d skipped at cycle %0d", next_slot, cycle);
      end else begin
        slots_run++;
        if (slot_stalls > max_slot_stalls) begin
          max_slot_stalls = slot_stalls;
        end
        slot_stalls = 0;
        slot_start_cycle = cycle;
      end
      next_slot++;
    end
    if (live && dut.u_sequencer.running_q && !dut.u_sequencer.en_q) begin
      stall_cycles++;
      slot_stalls++;
      // A stall freezes the engine but not the weight unit, so none of its work may be in flight.
      for (int i = 1; i <= 9; i++) begin
        if (dut.u_weight.stage_q[i].valid) begin
          fail($sformatf("stall with weight stage %0d busy", i));
        end
      end
      if (dut.u_weight.error_valid_q || dut.u_weight.sp_pending_q || dut.u_weight.ws_pending_q != 0
          || dut.u_sequencer.bw_pending_q != 0) begin
        fail("stall with a store read or error bin in flight");
      end
    end
    if (dut.u_cancel.pipe_capture_q && !dut.u_cancel.en) begin
      held_reads++;
    end

    // Output stream
    if (live && ul_out_tvalid === 1'b1) begin
      if (ul_out_tuser) begin
        if (response_queue.size() == 0) begin
          fail("read response with no read");
        end else begin
          bit [32:0] expected;
          expected = response_queue.pop_front();
          last_response = ul_out_tdata;
          responses++;
          $display("read response 0x%08h at cycle %0d", ul_out_tdata, cycle);
          if (expected[32] && ul_out_tdata !== expected[31:0]) begin
            fail($sformatf("read response 0x%08h, expected 0x%08h", ul_out_tdata, expected[31:0]));
          end
        end
      end else if (cleaned_queue.size() == 0) begin
        fail("cleaned sample with none due");
      end else begin
        expected_t expected;
        expected = cleaned_queue.pop_front();
        if (expected.cycle != cycle) begin
          fail($sformatf("cleaned sample %0d at cycle %0d, due at %0d", expected.sample, cycle, expected.cycle));
        end
        if (expected.word != ul_word[expected.sample]) begin
          cancelled++;
        end
        if (ul_out_tdata !== expected.word) begin
          fail($sformatf("cleaned sample %0d is 0x%08h, model 0x%08h", expected.sample, ul_out_tdata,
                         expected.word));
        end
      end
    end
    if (cleaned_queue.size() > 0 && cleaned_queue[0].cycle < cycle) begin
      fail($sformatf("cleaned sample %0d missing", cleaned_queue[0].sample));
      void'(cleaned_queue.pop_front());
    end
  end

  // SOURCES
  // Inputs change just after each rising edge; the monitor samples them at the edge.
  always @(posedge clk) begin
    #0.2;
    if (dl_tvalid && dl_taken) begin
      dl_tvalid = 1'b0;
    end
    if (ul_in_tvalid && ul_taken) begin
      ul_in_tvalid = 1'b0;
    end
    if (live && !dl_tvalid) begin
      if (config_queue.size() > 0 && config_queue[0].position <= dl_samples_sent) begin
        dl_tvalid = 1'b1;
        dl_tuser = 1'b1;
        dl_tdata = {config_queue[0].write, 23'd0, config_queue[0].address, config_queue[0].data};
      end else if (dl_samples_sent < blocks * 128
                   && cycle >= dl_base + (longint'(dl_samples_sent) * LINE_NUMERATOR) / LINE_DENOMINATOR) begin
        dl_tvalid = 1'b1;
        dl_tuser = 1'b0;
        dl_tdata = dl_word[dl_samples_sent];
      end
    end
    if (live && !ul_in_tvalid && ul_samples_sent < blocks * 128 + 255 && cycle >= ul_due) begin
      ul_in_tvalid = 1'b1;
      ul_in_tdata = ul_word[ul_samples_sent];
    end
  end

  always @(posedge clk) begin
    if (!live && rst_n && ul_in_tready === 1'b1) begin
      live = 1;
      ul_base = cycle + 4;
      dl_base = ul_base - (longint'(dl_lead) * LINE_NUMERATOR) / LINE_DENOMINATOR;
      if (dl_base < cycle) begin
        dl_base = cycle;
      end
      ul_due = ul_base;
    end
  end

  // END OF RUN
  initial begin
    longint limit;
    limit = longint'(blocks + 4) * 4500 + 2000;
    wait (live);
    while (cycle < limit && (ul_samples_sent < blocks * 128 + 255 || cleaned_queue.size() > 0)) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (ul_samples_sent < blocks * 128 + 255) begin
      fail($sformatf("only %0d uplink samples accepted", ul_samples_sent));
    end
    if (slots_run + slots_skipped < blocks - 1) begin
      fail($sformatf("only %0d slots", slots_run + slots_skipped));
    end

    // Registers read at the end
    config_queue.push_back('{1'b0, 8'h06, 32'd0, 0});
    config_queue.push_back('{1'b0, 8'h05, 32'd0, 0});
    repeat (40) @(posedge clk);
    $display("FIGURE block_cycles %0d", dut.u_sequencer.block_cycles_q);
    $display("slots run %0d, skipped %0d, stall cycles %0d, most in a slot %0d, %0d reads held, %0d samples changed",
             slots_run, slots_skipped, stall_cycles, max_slot_stalls, held_reads, cancelled);
    if (last_response !== {16'(slots_skipped), 16'(slots_run)}) begin
      fail($sformatf("SLOT_COUNT read 0x%08h", last_response));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
