`timescale 1ps/1ps

module basis_tb;

  parameter int NUM_TERMS = 6;

  localparam int G_BASIS = 48;                          // block complete, cycles after the last sample's acceptance
  localparam int SAMPLE_SPACING = 32;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_CYCLES = 16;
  localparam logic [3:0] REVISION = 4'h4;
  localparam int WORD_WIDTH = NUM_TERMS / 2 * 128;

  typedef struct {
    int re;
    int im;
  } complex_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    forever begin
      #470 clk = 1'b1;
      #471 clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic [63:0] dl_tdata = '0;
  logic dl_tuser = 1'b0;
  logic dl_tvalid = 1'b0;
  logic dl_tready;
  logic hold = 1'b1;
  logic [15:0] term_done_count = '0;
  logic rsp_pending;
  logic sample_valid;
  logic signed [15:0] x0_re;
  logic signed [15:0] x0_im;
  logic signed [15:0] x1_re;
  logic signed [15:0] x1_im;
  logic [31:0] sample_index;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [NUM_TERMS*24-1:0] nco_freq;
  logic wr_valid;
  logic [7:0] wr_addr;
  logic [WORD_WIDTH-1:0] wr_data;
  logic wr_ready = 1'b0;
  logic block_done;
  logic [1:0] slot_block = '0;
  logic slot_adapt_en;
  logic [3:0] slot_mu_m;
  logic [4:0] slot_mu_s;
  logic skip_pulse = 1'b0;
  logic [15:0] slots_run = '0;
  logic [15:0] slots_skipped = '0;
  logic [15:0] block_cycles = '0;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_taken = 1'b0;

  pimc_dl_port u_dl_port (
    .clk             (clk),
    .rst             (rst),
    .dl_tdata        (dl_tdata),
    .dl_tuser        (dl_tuser),
    .dl_tvalid       (dl_tvalid),
    .dl_tready       (dl_tready),
    .hold            (hold),
    .term_done_count (term_done_count),
    .rsp_pending     (rsp_pending),
    .sample_valid    (sample_valid),
    .x0_re           (x0_re),
    .x0_im           (x0_im),
    .x1_re           (x1_re),
    .x1_im           (x1_im),
    .sample_index    (sample_index),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  pimc_basis #(
    .NUM_TERMS (NUM_TERMS)
  ) u_basis (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (sample_valid),
    .x0_re        (x0_re),
    .x0_im        (x0_im),
    .x1_re        (x1_re),
    .x1_im        (x1_im),
    .sample_index (sample_index),
    .nco_freq     (nco_freq),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .block_done   (block_done)
  );

  pimc_config #(
    .NUM_TERMS (NUM_TERMS)
  ) u_config (
    .clk           (clk),
    .rst           (rst),
    .version       (REVISION),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .nco_freq      (nco_freq),
    .slot_block    (slot_block),
    .slot_adapt_en (slot_adapt_en),
    .slot_mu_m     (slot_mu_m),
    .slot_mu_s     (slot_mu_s),
    .skip_pulse    (skip_pulse),
    .slots_run     (slots_run),
    .slots_skipped (slots_skipped),
    .block_cycles  (block_cycles),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_taken     (rsp_taken),
    .rsp_pending   (rsp_pending)
  );

  // SETTINGS
  int seed = 1;
  int blocks = 16;
  int reset_block = 7;
  int slot_min = 300;
  int slot_max = 12000;
  bit wrong_reference = 1'b0;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // REFERENCE ARITHMETIC
  int quarter_sine [257];

  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic complex_t conj(input complex_t a);
    complex_t r;
    r.re = a.re;
    r.im = wrong_reference ? -a.im : sat16(-longint'(a.im));
    return r;
  endfunction

  function automatic complex_t cm(input complex_t a, input complex_t b);
    complex_t r;
    longint re;
    longint im;
    re = longint'(a.re) * b.re - longint'(a.im) * b.im + 16384;
    im = longint'(a.re) * b.im + longint'(a.im) * b.re + 16384;
    r.re = sat16(re >>> 15);
    r.im = sat16(im >>> 15);
    return r;
  endfunction

  function automatic int sin10(input int index);
    int q;
    int r;
    q = (index >> 8) & 3;
    r = index & 255;
    case (q)
      0: return quarter_sine[r];
      1: return quarter_sine[256 - r];
      2: return -quarter_sine[r];
      default: return -quarter_sine[256 - r];
    endcase
  endfunction

  function automatic int cos10(input int index);
    return sin10((index + 256) % 1024);
  endfunction

  initial begin
    for (int i = 0; i <= 256; i++) begin
      real value;
      value = 32767.0 * $sin(2.0 * 3.141592653589793 * i / 1024.0);
      quarter_sine[i] = value >= 0.0 ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    end
  end

  // REFERENCE MODEL STATE
  int model_count;                                      // accepted samples since reset
  int model_phase [NUM_TERMS];
  int model_block_frequency [NUM_TERMS];
  int model_frequency [NUM_TERMS];
  bit model_adapt_en;
  int model_mu_m;
  int model_mu_s;
  bit model_skipped;
  bit model_table_adapt_en [4];
  int model_table_mu_m [4];
  int model_table_mu_s [4];
  complex_t even_basis [NUM_TERMS];
  logic [WORD_WIDTH-1:0] expected_word [$];
  int expected_address [$];
  longint expected_done [$];
  longint last_pair_write;

  function automatic logic [31:0] pack(input complex_t value);
    return {value.im[15:0], value.re[15:0]};
  endfunction

  task automatic model_reset();
    model_count = 0;
    model_adapt_en = 1'b0;
    model_mu_m = 0;
    model_mu_s = 0;
    model_skipped = 1'b0;
    for (int k = 0; k < NUM_TERMS; k++) begin
      model_phase[k] = 0;
      model_frequency[k] = 0;
      model_block_frequency[k] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      model_table_adapt_en[b] = 1'b0;
      model_table_mu_m[b] = 0;
      model_table_mu_s[b] = 0;
    end
    expected_word.delete();
    expected_address.delete();
    expected_done.delete();
  endtask

  task automatic model_sample(input logic [63:0] data);
    complex_t x0;
    complex_t x1;
    complex_t a2;
    complex_t b2;
    complex_t a3;
    complex_t b3;
    complex_t ma;
    complex_t mb;
    complex_t product [8];
    complex_t rotation;
    complex_t basis [NUM_TERMS];
    logic [WORD_WIDTH-1:0] word;
    int index;

    x0.re = int'($signed(data[15:0]));
    x0.im = int'($signed(data[31:16]));
    x1.re = int'($signed(data[47:32]));
    x1.im = int'($signed(data[63:48]));
    a2 = cm(x0, x0);
    b2 = cm(x1, x1);
    product[0] = cm(a2, conj(x1));
    product[1] = cm(b2, conj(x0));
    a3 = cm(a2, x0);
    b3 = cm(b2, x1);
    product[2] = cm(a3, conj(b2));
    product[3] = cm(b3, conj(a2));
    ma = cm(x0, conj(x0));
    mb = cm(x1, conj(x1));
    product[4] = cm(product[0], ma);
    product[5] = cm(product[1], mb);
    product[6] = cm(product[0], mb);
    product[7] = cm(product[1], ma);

    if (model_count % 128 == 0) begin
      for (int k = 0; k < NUM_TERMS; k++) begin
        model_block_frequency[k] = model_frequency[k];
      end
    end

    for (int k = 0; k < NUM_TERMS; k++) begin
      index = (model_phase[k] >> 14) & 1023;
      rotation.re = cos10(index);
      rotation.im = sin10(index);
      basis[k] = cm(product[k], rotation);
      model_phase[k] = (model_phase[k] + model_block_frequency[k]) & 24'hFFFFFF;
    end

    if (model_count % 2 == 0) begin
      even_basis = basis;
    end else begin
      for (int m = 0; m < NUM_TERMS / 2; m++) begin
        word[128*m +: 32] = pack(even_basis[2*m]);
        word[128*m+32 +: 32] = pack(basis[2*m]);
        word[128*m+64 +: 32] = pack(even_basis[2*m+1]);
        word[128*m+96 +: 32] = pack(basis[2*m+1]);
      end
      expected_word.push_back(word);
      expected_address.push_back((model_count >> 1) % 256);
    end

    if (model_count % 128 == 127) begin
      expected_done.push_back(cycle + G_BASIS);
    end
    model_count++;
  endtask

  function automatic logic [31:0] register_value(input int address);
    logic [31:0] value;
    value = '0;
    case (address)
      8'h00: value = 32'h5049_4D43;
      8'h01: value = {12'd0, REVISION, 16'(NUM_TERMS)};
      8'h02: value[0] = model_adapt_en;
      8'h03: value[8:0] = {model_mu_s[4:0], model_mu_m[3:0]};
      8'h04: value[0] = model_skipped;
      8'h05: value = {slots_skipped, slots_run};
      8'h06: value[15:0] = block_cycles;
      default: begin
        if (address >= 8'h10 && address < 8'h10 + NUM_TERMS) begin
          value[23:0] = model_frequency[address - 8'h10][23:0];
        end
      end
    endcase
    return value;
  endfunction

  // CHECK STATE
  bit expected_ready;
  bit read_outstanding;
  longint read_cycle;
  int read_address;
  logic [31:0] read_expected;
  bit clear_status_next;
  int table_update_next;
  longint last_sample_cycle;
  longint lead_limited;
  longint reads_checked;
  longint writes_checked;
  longint frequency_writes;
  longint holds_seen;

  // STIMULUS
  int sequencer_t;
  longint slot_end [$];
  longint last_slot_end;
  longint hold_until;
  int grant_wait;
  bit grant_seen;
  bit beat_accepted;
  int stop_driving;

  function automatic logic [15:0] component();
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'($urandom_range(0, 511)) - 16'd256;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic new_beat();
    int choice;
    logic [7:0] address;
    dl_tdata = '0;
    choice = $urandom_range(0, 99);
    if (choice < 88) begin
      dl_tuser = 1'b0;
      dl_tdata = {component(), component(), component(), component()};
    end else begin
      dl_tuser = 1'b1;
      case ($urandom_range(0, 9))
        0: address = 8'h02;
        1: address = 8'h03;
        2: address = 8'h04;
        3, 4, 5: address = 8'h10 + 8'($urandom_range(0, NUM_TERMS - 1));
        6: address = 8'($urandom_range(0, 6));
        7: address = 8'h10 + 8'($urandom_range(NUM_TERMS, 15));
        default: address = 8'($urandom());
      endcase
      dl_tdata[63] = $urandom_range(0, 1);
      dl_tdata[39:32] = address;
      dl_tdata[31:0] = $urandom();
    end
  endtask

  always @(negedge clk) begin
    // ready emulation of the sequencer
    wr_ready = 1'b0;
    if (wr_valid) begin
      if (!grant_seen) begin
        grant_seen = 1'b1;
        grant_wait = $urandom_range(0, 2);
      end
      if (grant_wait == 0) begin
        wr_ready = 1'b1;
      end else begin
        grant_wait--;
      end
    end

    // output merge emulation
    rsp_taken = rsp_valid && $urandom_range(0, 3) == 0;

    // finished slots
    if (slot_end.size() > 0 && cycle >= slot_end[0]) begin
      void'(slot_end.pop_front());
      sequencer_t++;
    end
    term_done_count = 16'(sequencer_t);

    // sweep and random holds
    if ($urandom_range(0, 2999) == 0 && hold_until < cycle + 40) begin
      hold_until = cycle + $urandom_range(1, 40);
    end
    hold = rst || cycle < hold_until;

    // status inputs
    skip_pulse = $urandom_range(0, 399) == 0 || clear_status_next && $urandom_range(0, 1) == 0;
    slots_run = 16'($urandom());
    slots_skipped = 16'($urandom());
    block_cycles = 16'($urandom());
    slot_block = 2'($urandom());

    // downlink beats
    if (rst || stop_driving != 0) begin
      dl_tvalid = 1'b0;
    end else if (!dl_tvalid || beat_accepted) begin
      if ($urandom_range(0, 9) == 0) begin
        dl_tvalid = 1'b0;
      end else begin
        new_beat();
        dl_tvalid = 1'b1;
      end
    end
    beat_accepted = 1'b0;
  end

  // CHECKS
  task automatic check_cycle();
    bit accept;
    bit lead_ok;

    // ready
    if (dl_tready !== expected_ready) begin
      fail($sformatf("dl_tready %b, expected %b", dl_tready, expected_ready));
    end

    // block complete
    if (expected_done.size() > 0 && expected_done[0] == cycle) begin
      void'(expected_done.pop_front());
      if (block_done !== 1'b1) begin
        fail("block_done missing");
      end
      if (cycle < last_pair_write + 2) begin
        fail($sformatf("block_done %0d cycles after the last write", cycle - last_pair_write));
      end
    end else if (block_done !== 1'b0) begin
      fail("block_done out of time");
    end

    // read response
    if (read_outstanding && cycle == read_cycle + 1) begin
      read_expected = register_value(read_address);
    end
    if (rsp_valid !== (read_outstanding && cycle >= read_cycle + 2)) begin
      fail($sformatf("rsp_valid %b", rsp_valid));
    end

    // block settings
    if (slot_adapt_en !== model_table_adapt_en[slot_block] || slot_mu_m !== 4'(model_table_mu_m[slot_block])
        || slot_mu_s !== 5'(model_table_mu_s[slot_block])) begin
      fail($sformatf("block %0d settings %b %0d %0d", slot_block, slot_adapt_en, slot_mu_m, slot_mu_s));
    end

    // next ready
    accept = dl_tvalid && dl_tready;
    lead_ok = (model_count / 128) <= sequencer_t + 2;
    expected_ready = !rst && !hold && !read_outstanding && !accept && cycle + 1 - last_sample_cycle >= SAMPLE_SPACING
                     && lead_ok;
    if (!rst && !hold && !read_outstanding && !accept && cycle + 1 - last_sample_cycle >= SAMPLE_SPACING && !lead_ok
        && dl_tvalid) begin
      lead_limited++;
    end
    if (hold && !rst) begin
      holds_seen++;
    end

    // table and status updates due at this edge
    if (table_update_next >= 0) begin
      model_table_adapt_en[table_update_next] = model_adapt_en;
      model_table_mu_m[table_update_next] = model_mu_m;
      model_table_mu_s[table_update_next] = model_mu_s;
      table_update_next = -1;
    end
    if (skip_pulse) begin
      model_skipped = 1'b1;
    end else if (clear_status_next) begin
      model_skipped = 1'b0;
    end
    clear_status_next = 1'b0;

    // response taken
    if (rsp_taken) begin
      if (!read_outstanding) begin
        fail("response taken with none pending");
      end else if (rsp_data !== read_expected) begin
        fail($sformatf("read of 0x%02h gave %08h, expected %08h", read_address, rsp_data, read_expected));
      end
      read_outstanding = 1'b0;
      reads_checked++;
    end

    // basis write
    if (wr_valid && wr_ready) begin
      grant_seen = 1'b0;
      if (expected_word.size() == 0) begin
        fail("basis write with none expected");
      end else begin
        if (wr_addr !== 8'(expected_address[0])) begin
          fail($sformatf("basis write at %0d, expected %0d", wr_addr, expected_address[0]));
        end
        if (wr_data !== expected_word[0]) begin
          fail($sformatf("basis word %0d differs: %h expected %h", expected_address[0], wr_data, expected_word[0]));
        end
        void'(expected_word.pop_front());
        void'(expected_address.pop_front());
        writes_checked++;
        last_pair_write = cycle;
      end
    end

    // accepted beat
    if (accept) begin
      beat_accepted = 1'b1;
      if (!dl_tuser) begin
        if (model_count % 128 == 0) begin
          table_update_next = (model_count / 128) % 4;
        end
        model_sample(dl_tdata);
        last_sample_cycle = cycle;
      end else if (dl_tdata[63]) begin
        case (dl_tdata[39:32])
          8'h02: model_adapt_en = dl_tdata[0];
          8'h03: begin
            model_mu_m = int'(dl_tdata[3:0]);
            model_mu_s = int'(dl_tdata[8:4]);
          end
          8'h04: clear_status_next = dl_tdata[0];
          default: begin
            if (dl_tdata[39:32] >= 8'h10 && dl_tdata[39:32] < 8'h10 + NUM_TERMS) begin
              model_frequency[dl_tdata[39:32] - 8'h10] = int'(dl_tdata[23:0]);
              frequency_writes++;
            end
          end
        endcase
      end else begin
        read_outstanding = 1'b1;
        read_cycle = cycle;
        read_address = int'(dl_tdata[39:32]);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
      expected_ready = 1'b0;
      read_outstanding = 1'b0;
      clear_status_next = 1'b0;
      table_update_next = -1;
      last_sample_cycle = -1000;
      last_pair_write = -1000;
      sequencer_t = 0;
      slot_end.delete();
      last_slot_end = 0;
      grant_seen = 1'b0;
      if (dl_tready !== 1'b0 && cycle > 2) begin
        fail("dl_tready high in reset");
      end
    end else begin
      check_cycle();
      if (block_done) begin
        last_slot_end = (last_slot_end > cycle ? last_slot_end : cycle) + $urandom_range(slot_min, slot_max);
        slot_end.push_back(last_slot_end);
      end
    end
    cycle++;
  end

  // SEQUENCE
  task automatic apply_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    hold_until = cycle + SWEEP_CYCLES;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("reset_block=%d", reset_block));
    wrong_reference = $test$plusargs("wrong_reference");
    void'($urandom(seed));
    stop_driving = 0;
    hold_until = 0;
    term_done_count = '0;

    apply_reset();
    wait (model_count >= reset_block * 128 + 37);
    apply_reset();
    wait (model_count >= blocks * 128);
    stop_driving = 1;
    repeat (200) @(posedge clk);

    if (expected_word.size() != 0) begin
      fail($sformatf("%0d basis writes missing", expected_word.size()));
    end
    if (lead_limited == 0) begin
      fail("the lead limit was never reached");
    end
    if (reads_checked < 20 || frequency_writes < 20 || holds_seen == 0) begin
      fail($sformatf("too little traffic: %0d reads, %0d frequency writes", reads_checked, frequency_writes));
    end
    $display("basis writes %0d, reads %0d, frequency writes %0d, lead-limited cycles %0d", writes_checked,
             reads_checked, frequency_writes, lead_limited);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd941 * 64'd4_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
