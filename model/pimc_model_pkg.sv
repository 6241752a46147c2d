// Bit-exact reference model of the canceller for the testbenches.
package pimc_model_pkg;

  import pimc_tables_pkg::*;

  // The no_inline_task comments keep Verilator from inlining every call, which took minutes to compile.

  // TYPES

  typedef struct packed {
    int re;
    int im;
  } complex_t;

  typedef complex_t frame_t [256];               // engine frame, index = position
  typedef complex_t term_vector_t [8];           // basis products p0..p7

  typedef struct packed {
    complex_t weight;
    complex_t spectrum;
  } weight_result_t;

  localparam int FRAME_POINTS = 256;
  localparam int BLOCK_SAMPLES = 128;
  localparam int MAX_TERMS = 8;
  localparam int BASIS_DEPTH = 512;              // samples a term in the basis window
  localparam int LINE_DEPTH = 256;               // uplink delay line

  localparam bit [31:0] ID_VALUE = 32'h5049_4D43;
  localparam bit [3:0] REVISION = 4'h7;          // revision G

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_VERSION = 8'h01;
  localparam bit [7:0] ADDR_CONTROL = 8'h02;
  localparam bit [7:0] ADDR_STEP = 8'h03;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [7:0] ADDR_SLOT_COUNT = 8'h05;
  localparam bit [7:0] ADDR_BLOCK_CYCLES = 8'h06;
  localparam bit [7:0] ADDR_NCO_FREQ = 8'h10;

  // PARTS
  // The eight-term derivative pimc8 carries a part number and revision of its own. REVISION above is the
  // six-term block's.
  localparam bit [15:0] PART_NUMBER = 16'h5043;
  localparam bit [15:0] EIGHT_TERM_PART_NUMBER = 16'h5038;
  localparam bit [3:0] EIGHT_TERM_REVISION = 4'h3;

  function automatic bit [15:0] part_number(int terms);
    return terms == 8 ? EIGHT_TERM_PART_NUMBER : PART_NUMBER;
  endfunction

  function automatic bit [3:0] part_revision(int terms);
    return terms == 8 ? EIGHT_TERM_REVISION : REVISION;
  endfunction

  // SATURATION

  function automatic int saturate(longint value, int bits);
    /* verilator no_inline_task */
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic int sat12(longint value);
    return saturate(value, 12);
  endfunction

  function automatic int sat16(longint value);
    return saturate(value, 16);
  endfunction

  function automatic int sat20(longint value);
    return saturate(value, 20);
  endfunction

  function automatic int sat23(longint value);
    return saturate(value, 23);
  endfunction

  // COMPLEX Q15 ARITHMETIC

  function automatic complex_t make_complex(longint re, longint im);
    /* verilator no_inline_task */
    complex_t result;
    result.re = int'(re);
    result.im = int'(im);
    return result;
  endfunction

  function automatic complex_t conj(complex_t a);
    /* verilator no_inline_task */
    return make_complex(a.re, sat16(-longint'(a.im)));
  endfunction

  function automatic complex_t cm(complex_t a, complex_t b);
    /* verilator no_inline_task */
    longint re;
    longint im;
    re = longint'(a.re) * b.re - longint'(a.im) * b.im;
    im = longint'(a.re) * b.im + longint'(a.im) * b.re;
    return make_complex(sat16((re + (1 <<< 14)) >>> 15), sat16((im + (1 <<< 14)) >>> 15));
  endfunction

  // BASIS PRODUCTS

  function automatic term_vector_t basis_products(complex_t x0, complex_t x1);
    /* verilator no_inline_task */
    term_vector_t p;
    complex_t a2;
    complex_t b2;
    complex_t a3;
    complex_t b3;
    complex_t ma;
    complex_t mb;
    a2 = cm(x0, x0);
    b2 = cm(x1, x1);
    p[0] = cm(a2, conj(x1));
    p[1] = cm(b2, conj(x0));
    a3 = cm(a2, x0);
    b3 = cm(b2, x1);
    p[2] = cm(a3, conj(b2));
    p[3] = cm(b3, conj(a2));
    ma = cm(x0, conj(x0));
    mb = cm(x1, conj(x1));
    p[4] = cm(p[0], ma);
    p[5] = cm(p[1], mb);
    p[6] = cm(p[0], mb);
    p[7] = cm(p[1], ma);
    return p;
  endfunction

  // OSCILLATOR

  function automatic int sin10(int index);
    /* verilator no_inline_task */
    int quadrant;
    int offset;
    quadrant = (index >> 8) & 3;
    offset = index & 255;
    case (quadrant)
      0: return int'(QUARTER_SINE[offset]);
      1: return int'(QUARTER_SINE[256 - offset]);
      2: return -int'(QUARTER_SINE[offset]);
      default: return -int'(QUARTER_SINE[256 - offset]);
    endcase
  endfunction

  function automatic int cos10(int index);
    return sin10((index + 256) & 1023);
  endfunction

  function automatic complex_t rotation(bit [23:0] phase);
    /* verilator no_inline_task */
    int index;
    index = int'(phase[23:14]);
    return make_complex(cos10(index), sin10(index));
  endfunction

  function automatic complex_t rotate(complex_t product, bit [23:0] phase);
    /* verilator no_inline_task */
    return cm(product, rotation(phase));
  endfunction

  // TRANSFORM ENGINE

  function automatic int bitrev8(int position);
    /* verilator no_inline_task */
    int result;
    result = 0;
    for (int b = 0; b < 8; b++)
      result |= ((position >> b) & 1) << (7 - b);
    return result;
  endfunction

  function automatic int bitrev2(int value);
    return ((value & 1) << 1) | ((value >> 1) & 1);
  endfunction

  function automatic complex_t minus_j(complex_t a);
    /* verilator no_inline_task */
    return make_complex(a.im, sat23(-longint'(a.re)));
  endfunction

  function automatic complex_t twiddle(complex_t a, int exponent);
    /* verilator no_inline_task */
    longint c;
    longint s;
    longint re;
    longint im;
    c = longint'(TWIDDLE_COS[exponent]);
    s = longint'(TWIDDLE_SIN[exponent]);
    re = longint'(a.re) * c + longint'(a.im) * s;
    im = longint'(a.im) * c - longint'(a.re) * s;
    return make_complex(sat23((re + (1 <<< 13)) >>> 14), sat23((im + (1 <<< 13)) >>> 14));
  endfunction

  // Radix-2^2 decimation in frequency, in place; position p of the result holds bin bitrev8(p).
  function automatic frame_t engine(frame_t frame);
    /* verilator no_inline_task */
    frame_t x;
    x = frame;
    for (int stage = 1; stage <= 8; stage++) begin
      int span;
      span = FRAME_POINTS >> stage;

      for (int start = 0; start < FRAME_POINTS; start += 2 * span) begin
        for (int i = 0; i < span; i++) begin
          complex_t a;
          complex_t c;
          complex_t sum;
          complex_t difference;
          a = x[start + i];
          c = x[start + i + span];
          if (stage < 8) begin
            sum = make_complex(sat23(longint'(a.re) + c.re), sat23(longint'(a.im) + c.im));
            difference = make_complex(sat23(longint'(a.re) - c.re), sat23(longint'(a.im) - c.im));
          end else begin
            sum = make_complex((longint'(a.re) + c.re + 1) >>> 1, (longint'(a.im) + c.im + 1) >>> 1);
            difference = make_complex((longint'(a.re) - c.re + 1) >>> 1, (longint'(a.im) - c.im + 1) >>> 1);
          end
          if ((stage % 2 == 1) && (i >= span / 2))
            difference = minus_j(difference);
          x[start + i] = sum;
          x[start + i + span] = difference;
        end
      end

      if (stage == 2 || stage == 4 || stage == 6) begin
        int group;
        int scale;
        group = FRAME_POINTS >> stage;
        scale = FRAME_POINTS / (4 * group);
        for (int q = 0; q < FRAME_POINTS; q++) begin
          int exponent;
          exponent = ((q % group) * bitrev2((q / group) % 4) * scale) % FRAME_POINTS;
          x[q] = twiddle(x[q], exponent);
        end
      end
    end
    return x;
  endfunction

  // OUTPUT CONVERSIONS

  function automatic complex_t term_bin(complex_t o);
    /* verilator no_inline_task */
    return make_complex(sat12((longint'(o.re) + 64) >>> 7), sat12((longint'(o.im) + 64) >>> 7));
  endfunction

  function automatic complex_t inverse_time(complex_t o);
    /* verilator no_inline_task */
    return make_complex(sat16(o.re), sat16(-longint'(o.im)));
  endfunction

  function automatic complex_t error_bin(complex_t o);
    /* verilator no_inline_task */
    return make_complex(sat16((longint'(o.re) + 4) >>> 3), sat16((longint'(o.im) + 4) >>> 3));
  endfunction

  // WEIGHT UNIT

  // One bin of one term pass; e_old is zero when the update is off.
  function automatic weight_result_t weight_update(complex_t w, complex_t x_old, complex_t e_old,
                                                   complex_t x, complex_t y_old, int mu_m, int mu_s);
    /* verilator no_inline_task */
    weight_result_t result;
    longint gradient_re;
    longint gradient_im;
    longint rounding;
    longint product_re;
    longint product_im;
    gradient_re = longint'(x_old.re) * e_old.re + longint'(x_old.im) * e_old.im;
    gradient_im = longint'(x_old.re) * e_old.im - longint'(x_old.im) * e_old.re;
    rounding = (mu_s > 0) ? (longint'(1) <<< (mu_s - 1)) : 0;
    result.weight.re = sat20(w.re + ((mu_m * gradient_re + rounding) >>> mu_s));
    result.weight.im = sat20(w.im + ((mu_m * gradient_im + rounding) >>> mu_s));

    product_re = longint'(result.weight.re) * x.re - longint'(result.weight.im) * x.im;
    product_im = longint'(result.weight.re) * x.im + longint'(result.weight.im) * x.re;
    result.spectrum.re = sat16(y_old.re + ((product_re + (1 <<< 15)) >>> 16));
    result.spectrum.im = sat16(y_old.im + ((product_im + (1 <<< 15)) >>> 16));
    return result;
  endfunction

  // CANCELLATION

  function automatic complex_t subtract16(complex_t d, complex_t y);
    /* verilator no_inline_task */
    return make_complex(sat16(longint'(d.re) - y.re), sat16(longint'(d.im) - y.im));
  endfunction

  function automatic bit [31:0] pack_sample(complex_t value);
    bit [31:0] word;
    word[15:0] = value.re[15:0];
    word[31:16] = value.im[15:0];
    return word;
  endfunction

  function automatic real decibels(real ratio);
    if (ratio <= 0.0)
      return -999.0;
    return 10.0 * $log10(ratio);
  endfunction

  // BLOCK MODEL

  // Methods are called in stream order: every accepted beat as it is accepted, and run_slot at the cycle
  // where the hardware starts or skips the slot.
  class pimc_model;

    int num_terms;

    // stream counters
    longint dl_count;
    longint ul_count;
    int slots_done;                              // T: slots run or skipped
    int slots_run;
    int slots_skipped;
    bit previous_skipped;

    // registers
    bit control_adapt_en;
    bit [3:0] step_mu_m;
    bit [4:0] step_mu_s;
    bit status_skipped;
    bit [23:0] nco_freq [MAX_TERMS];

    // per-block settings, indexed by block mod 4
    bit table_adapt_en [4];
    bit [3:0] table_mu_m [4];
    bit [4:0] table_mu_s [4];
    bit [23:0] table_nco_freq [4][MAX_TERMS];

    // basis generator and stores
    bit [23:0] phase [MAX_TERMS];
    complex_t basis_window [MAX_TERMS][BASIS_DEPTH];
    complex_t weight [MAX_TERMS][FRAME_POINTS];
    complex_t basis_bin [MAX_TERMS][FRAME_POINTS];
    complex_t spectrum_e [FRAME_POINTS];
    complex_t spectrum_y [FRAME_POINTS];
    complex_t line_d [LINE_DEPTH];
    complex_t line_e [LINE_DEPTH];

    // results for the bench
    bit [31:0] output_word [longint];
    real block_error_power [int];
    real block_uplink_power [int];

    function new(int terms = 6);
      if (terms < 4 || terms > MAX_TERMS || terms % 2 != 0)
        $error("pimc_model: NUM_TERMS %0d is not one of 4, 6, 8", terms);
      num_terms = terms;
      reset();
    endfunction

    // rst_n and the clear sweep
    function void reset();
      dl_count = 0;
      ul_count = 0;
      slots_done = 0;
      slots_run = 0;
      slots_skipped = 0;
      previous_skipped = 0;
      control_adapt_en = 0;
      step_mu_m = 0;
      step_mu_s = 0;
      status_skipped = 0;
      for (int k = 0; k < MAX_TERMS; k++) begin
        nco_freq[k] = 0;
        phase[k] = 0;
        for (int a = 0; a < BASIS_DEPTH; a++)
          basis_window[k][a] = '0;
        for (int p = 0; p < FRAME_POINTS; p++) begin
          weight[k][p] = '0;
          basis_bin[k][p] = '0;
        end
      end
      for (int b = 0; b < 4; b++) begin
        table_adapt_en[b] = 0;
        table_mu_m[b] = 0;
        table_mu_s[b] = 0;
        for (int k = 0; k < MAX_TERMS; k++)
          table_nco_freq[b][k] = 0;
      end
      for (int p = 0; p < FRAME_POINTS; p++) begin
        spectrum_e[p] = '0;
        spectrum_y[p] = '0;
      end
      for (int a = 0; a < LINE_DEPTH; a++) begin
        line_d[a] = '0;
        line_e[a] = '0;
      end
      output_word.delete();
      block_error_power.delete();
      block_uplink_power.delete();
    endfunction

    // CONFIGURATION

    // Register value as a read would return it; predictable is low for the two registers that
    // depend on cycle timing (SLOT_COUNT, BLOCK_CYCLES).
    function bit [31:0] register_value(bit [7:0] address, output bit predictable);
      predictable = 1;
      if (address >= ADDR_NCO_FREQ && address < ADDR_NCO_FREQ + num_terms)
        return {8'h00, nco_freq[address - ADDR_NCO_FREQ]};
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_VERSION: return {12'b0, part_revision(num_terms), 16'(num_terms)};
        ADDR_CONTROL: return {31'b0, control_adapt_en};
        ADDR_STEP: return {23'b0, step_mu_s, step_mu_m};
        ADDR_STATUS: return {31'b0, status_skipped};
        ADDR_SLOT_COUNT: begin
          predictable = 0;
          return {slots_skipped[15:0], slots_run[15:0]};
        end
        ADDR_BLOCK_CYCLES: begin
          predictable = 0;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    // One configuration beat; returns the read response (0 for a write).
    function bit [31:0] dl_config(bit write, bit [7:0] address, bit [31:0] data, output bit predictable);
      predictable = 1;
      if (!write)
        return register_value(address, predictable);

      if (address >= ADDR_NCO_FREQ && address < ADDR_NCO_FREQ + num_terms)
        nco_freq[address - ADDR_NCO_FREQ] = data[23:0];
      else if (address == ADDR_CONTROL)
        control_adapt_en = data[0];
      else if (address == ADDR_STEP) begin
        step_mu_m = data[3:0];
        step_mu_s = data[8:4];
      end else if (address == ADDR_STATUS && data[0])
        status_skipped = 0;
      return 0;
    endfunction

    // DOWNLINK

    // Lead limit with T taken at slot starts. The port counts a slot only once its term passes end, so
    // dl_tready can fall earlier than this says.
    function bit dl_sample_allowed();
      return int'(dl_count / BLOCK_SAMPLES) <= slots_done + 2;
    endfunction

    function void dl_sample(shortint x0_re, shortint x0_im, shortint x1_re, shortint x1_im);
      int block;
      int entry;
      term_vector_t products;
      block = int'(dl_count / BLOCK_SAMPLES);
      entry = block % 4;
      if (!dl_sample_allowed())
        $error("pimc_model: downlink sample %0d beyond the lead limit (%0d slots done)", dl_count,
               slots_done);

      if (dl_count % BLOCK_SAMPLES == 0) begin
        table_adapt_en[entry] = control_adapt_en;
        table_mu_m[entry] = step_mu_m;
        table_mu_s[entry] = step_mu_s;
        for (int k = 0; k < MAX_TERMS; k++)
          table_nco_freq[entry][k] = nco_freq[k];
      end

      products = basis_products(make_complex(x0_re, x0_im), make_complex(x1_re, x1_im));
      for (int k = 0; k < num_terms; k++) begin
        basis_window[k][dl_count % BASIS_DEPTH] = rotate(products[k], phase[k]);
        phase[k] = phase[k] + table_nco_freq[entry][k];
      end
      dl_count++;
    endfunction

    // UPLINK

    // The word of sample s-255 leaves before sample s is written. A block whose slot has not started by
    // then leaves uncancelled, and that slot must be skipped.
    function void ul_sample(shortint d_re, shortint d_im);
      int address;
      address = int'(ul_count % LINE_DEPTH);
      if (ul_count >= LINE_DEPTH - 1) begin
        longint leaving;
        leaving = ul_count - (LINE_DEPTH - 1);
        output_word[leaving] = pack_sample(line_e[leaving % LINE_DEPTH]);
      end

      line_d[address] = make_complex(d_re, d_im);
      line_e[address] = make_complex(d_re, d_im);
      ul_count++;
    endfunction

    // Output word {e.im, e.re} of uplink sample s.
    function bit [31:0] cleaned(longint s);
      if (output_word.exists(s))
        return output_word[s];
      if (s < ul_count && s >= ul_count - LINE_DEPTH && s / BLOCK_SAMPLES < slots_done)
        return pack_sample(line_e[s % LINE_DEPTH]);
      $error("pimc_model: no cleaned word known for uplink sample %0d", s);
      return 0;
    endfunction

    // SLOTS

    // Slot n is skipped when more than this many uplink samples past block n are in at its start.
    function int lag_max();
      return 40 + 8 * (6 - num_terms);
    endfunction

    function void run_slot(int n, bit skipped);
      longint first;
      first = longint'(n) * BLOCK_SAMPLES;
      if (n != slots_done)
        $error("pimc_model: slot %0d run out of order (%0d slots done)", n, slots_done);
      if (dl_count < first + BLOCK_SAMPLES || ul_count < first + BLOCK_SAMPLES)
        $error("pimc_model: slot %0d started before both blocks are in", n);

      if (skipped) begin
        slots_skipped++;
        status_skipped = 1;
        previous_skipped = 1;
      end else begin
        if (ul_count > first + LINE_DEPTH - 1)
          $error("pimc_model: slot %0d started after its first sample left", n);
        term_passes(n);
        inverse_pass(n);
        error_pass(n);
        slots_run++;
        previous_skipped = 0;
      end
      measure_block(n);
      slots_done = n + 1;
    endfunction

    // Term passes: window of blocks n-1 and n, weight update with E(n-1), Y accumulation.
    function void term_passes(int n);
      int entry;
      bit update_on;
      int mu_m;
      int mu_s;
      entry = n % 4;
      update_on = table_adapt_en[entry] && !previous_skipped;
      mu_m = int'(table_mu_m[entry]);
      mu_s = int'(table_mu_s[entry]);

      for (int k = 0; k < num_terms; k++) begin
        frame_t frame;
        frame_t spectrum;
        for (int t = 0; t < FRAME_POINTS; t++)
          frame[t] = basis_window[k][(n * BLOCK_SAMPLES - BLOCK_SAMPLES + t) & (BASIS_DEPTH - 1)];
        spectrum = engine(frame);

        for (int p = 0; p < FRAME_POINTS; p++) begin
          complex_t x;
          complex_t e_old;
          weight_result_t result;
          x = term_bin(spectrum[p]);
          e_old = '0;
          if (update_on)
            e_old = spectrum_e[p];
          result = weight_update(weight[k][p], basis_bin[k][p], e_old, x, spectrum_y[p], mu_m, mu_s);
          weight[k][p] = result.weight;
          basis_bin[k][p] = x;
          spectrum_y[p] = result.spectrum;
        end
      end
    endfunction

    // Inverse pass: Y in natural bin order, errors for the odd positions (times 128..255).
    function void inverse_pass(int n);
      frame_t frame;
      frame_t times;
      for (int t = 0; t < FRAME_POINTS; t++)
        frame[t] = conj(spectrum_y[bitrev8(t)]);
      times = engine(frame);

      for (int p = 1; p < FRAME_POINTS; p += 2) begin
        int t;
        int address;
        t = bitrev8(p);
        address = (n * BLOCK_SAMPLES + t - BLOCK_SAMPLES) & (LINE_DEPTH - 1);
        line_e[address] = subtract16(line_d[address], inverse_time(times[p]));
      end
    endfunction

    // Error pass: 128 zeros, then e(n); writes E(n) and clears Y.
    function void error_pass(int n);
      frame_t frame;
      frame_t spectrum;
      for (int t = 0; t < FRAME_POINTS; t++) begin
        if (t < BLOCK_SAMPLES)
          frame[t] = '0;
        else
          frame[t] = line_e[(n * BLOCK_SAMPLES + t - BLOCK_SAMPLES) & (LINE_DEPTH - 1)];
      end
      spectrum = engine(frame);

      for (int p = 0; p < FRAME_POINTS; p++) begin
        spectrum_e[p] = error_bin(spectrum[p]);
        spectrum_y[p] = '0;
      end
    endfunction

    // WORKLOAD FIGURES

    function void measure_block(int n);
      real error_sum;
      real uplink_sum;
      error_sum = 0.0;
      uplink_sum = 0.0;
      for (int j = 0; j < BLOCK_SAMPLES; j++) begin
        int address;
        address = (n * BLOCK_SAMPLES + j) & (LINE_DEPTH - 1);
        error_sum += real'(line_e[address].re) ** 2 + real'(line_e[address].im) ** 2;
        uplink_sum += real'(line_d[address].re) ** 2 + real'(line_d[address].im) ** 2;
      end
      block_error_power[n] = error_sum / BLOCK_SAMPLES;
      block_uplink_power[n] = uplink_sum / BLOCK_SAMPLES;
    endfunction

    // Mean power of the cleaned samples of block n (LSB squared, I plus Q).
    function real error_power(int n);
      if (!block_error_power.exists(n)) begin
        $error("pimc_model: block %0d has not run", n);
        return 0.0;
      end
      return block_error_power[n];
    endfunction

    // Mean power of the uplink samples of block n (LSB squared, I plus Q).
    function real uplink_power(int n);
      if (!block_uplink_power.exists(n)) begin
        $error("pimc_model: block %0d has not run", n);
        return 0.0;
      end
      return block_uplink_power[n];
    endfunction

  endclass

endpackage
