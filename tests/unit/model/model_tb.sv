// Unit bench of the reference model.
module model_tb;

  import pimc_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // Engine against the DFT: error rms below this fraction of the output rms, and no error above the
  // absolute bound (LSB of the 23-bit word).
  localparam real ENGINE_RELATIVE_LIMIT = 2.0e-4;
  localparam real ENGINE_ABSOLUTE_LIMIT = 48.0;

  // Round trip through the engine twice: time-domain error in LSB.
  localparam real ROUND_TRIP_RMS_LIMIT = 4.0;
  localparam int ROUND_TRIP_LIMIT = 16;

  // Scenario
  localparam int PIM_TAPS = 3;
  localparam real THIRD_ORDER_GAIN = 1.0;       // first tap of terms 0 and 1, later taps fall as 1/(l+1)
  localparam real FIFTH_ORDER_GAIN = 0.25;      // the same for terms 2 to 5
  localparam real CARRIER_SIGMA = 8192.0;       // per component, a quarter of full scale
  localparam real NOISE_SIGMA = 8.0;            // per component, uplink noise
  localparam int STEP_MU_M = 9;
  localparam int STEP_MU_S = 6;
  localparam real REQUIRED_FALL_DB = 10.0;

  int failures;
  int scenario_blocks = 40;

  // RANDOM NUMBERS

  // Own generator, so that every simulator draws the same stimulus.
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  // Draws are made one to a statement, because simulators order the arguments of a call differently.
  function automatic real gaussian(real sigma);
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(uniform()));
    angle = 2.0 * PI * uniform();
    return sigma * radius * $cos(angle);
  endfunction

  function automatic complex_t random_sample(real sigma);
    real re;
    real im;
    re = gaussian(sigma);
    im = gaussian(sigma);
    return make_complex(to_sample(re), to_sample(im));
  endfunction

  function automatic shortint to_sample(real value);
    real rounded;
    rounded = (value >= 0.0) ? value + 0.5 : value - 0.5;
    if (rounded > 32767.0)
      return 32767;
    if (rounded < -32768.0)
      return -32768;
    return shortint'($rtoi(rounded));
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endfunction

  // ENGINE AGAINST THE DFT

  task automatic engine_against_dft();
    frame_t frame;
    frame_t result;
    real signal_sum;
    real error_sum;
    real error_worst;
    signal_sum = 0.0;
    error_sum = 0.0;
    error_worst = 0.0;

    for (int trial = 0; trial < 20; trial++) begin
      real sigma;
      sigma = (trial < 10) ? 4000.0 : 12000.0;
      for (int t = 0; t < 256; t++)
        frame[t] = random_sample(sigma);
      result = engine(frame);

      for (int p = 0; p < 256; p++) begin
        int bin;
        real expected_re;
        real expected_im;
        real error;
        bin = bitrev8(p);
        expected_re = 0.0;
        expected_im = 0.0;
        for (int t = 0; t < 256; t++) begin
          real angle;
          angle = -2.0 * PI * real'((bin * t) % 256) / 256.0;
          expected_re += real'(frame[t].re) * $cos(angle) - real'(frame[t].im) * $sin(angle);
          expected_im += real'(frame[t].re) * $sin(angle) + real'(frame[t].im) * $cos(angle);
        end
        expected_re = expected_re / 2.0;
        expected_im = expected_im / 2.0;
        error = (real'(result[p].re) - expected_re) ** 2 + (real'(result[p].im) - expected_im) ** 2;
        signal_sum += expected_re ** 2 + expected_im ** 2;
        error_sum += error;
        if ($sqrt(error) > error_worst)
          error_worst = $sqrt(error);
      end
    end

    $display("engine: error rms / output rms = %.2e (limit %.1e), largest error %.1f LSB (limit %.0f)",
             $sqrt(error_sum / signal_sum), ENGINE_RELATIVE_LIMIT, error_worst, ENGINE_ABSOLUTE_LIMIT);
    check($sqrt(error_sum / signal_sum) < ENGINE_RELATIVE_LIMIT, "engine: error rms over the limit");
    check(error_worst < ENGINE_ABSOLUTE_LIMIT, "engine: an output is off the DFT by more than the limit");
  endtask

  // Tones at chosen bins must peak at position bitrev8(bin), with every other position near zero.
  task automatic engine_bin_order();
    int tone_bins [6] = '{0, 1, 2, 37, 128, 255};
    foreach (tone_bins[b]) begin
      frame_t frame;
      frame_t result;
      int peak;
      real peak_magnitude;
      real others;
      for (int t = 0; t < 256; t++) begin
        real angle;
        angle = 2.0 * PI * real'((tone_bins[b] * t) % 256) / 256.0;
        frame[t] = make_complex(to_sample(8000.0 * $cos(angle)), to_sample(8000.0 * $sin(angle)));
      end
      result = engine(frame);

      peak = 0;
      peak_magnitude = 0.0;
      others = 0.0;
      for (int p = 0; p < 256; p++) begin
        real magnitude;
        magnitude = $sqrt(real'(result[p].re) ** 2 + real'(result[p].im) ** 2);
        if (magnitude > peak_magnitude) begin
          if (peak_magnitude > others)
            others = peak_magnitude;
          peak_magnitude = magnitude;
          peak = p;
        end else if (magnitude > others) begin
          others = magnitude;
        end
      end
      $display("engine: tone at bin %3d peaks at position %3d (bitrev8 %3d), %.0f against %.0f elsewhere",
               tone_bins[b], peak, bitrev8(tone_bins[b]), peak_magnitude, others);
      check(peak == bitrev8(tone_bins[b]),
            $sformatf("engine: tone at bin %0d is at the wrong position", tone_bins[b]));
      check(peak_magnitude > 1.0e6 && others < 64.0,
            $sformatf("engine: tone at bin %0d is not clean", tone_bins[b]));
    end
  endtask

  // ROUND TRIP

  // Forward, scale to 16-bit bins in natural order (DFT / 128), then the inverse pass as the cancellation
  // uses it, which gives back the input.
  task automatic round_trip();
    int worst;
    real error_sum;
    worst = 0;
    error_sum = 0.0;
    for (int trial = 0; trial < 20; trial++) begin
      frame_t frame;
      frame_t spectrum;
      frame_t inverse_input;
      frame_t times;
      complex_t natural_bins [256];
      for (int t = 0; t < 256; t++)
        frame[t] = random_sample(3000.0);
      spectrum = engine(frame);

      for (int p = 0; p < 256; p++)
        natural_bins[bitrev8(p)] = make_complex(sat16((longint'(spectrum[p].re) + 32) >>> 6),
                                                sat16((longint'(spectrum[p].im) + 32) >>> 6));
      for (int t = 0; t < 256; t++)
        inverse_input[t] = conj(natural_bins[t]);
      times = engine(inverse_input);

      for (int p = 0; p < 256; p++) begin
        complex_t y;
        int t;
        int error_re;
        int error_im;
        t = bitrev8(p);
        y = inverse_time(times[p]);
        error_re = (y.re > frame[t].re) ? y.re - frame[t].re : frame[t].re - y.re;
        error_im = (y.im > frame[t].im) ? y.im - frame[t].im : frame[t].im - y.im;
        error_sum += real'(error_re) ** 2 + real'(error_im) ** 2;
        if (error_re > worst)
          worst = error_re;
        if (error_im > worst)
          worst = error_im;
      end
    end
    $display("round trip: error rms %.2f LSB (limit %.1f), largest %0d LSB (limit %0d)",
             $sqrt(error_sum / (20 * 512)), ROUND_TRIP_RMS_LIMIT, worst, ROUND_TRIP_LIMIT);
    check($sqrt(error_sum / (20 * 512)) < ROUND_TRIP_RMS_LIMIT, "round trip: error rms over the limit");
    check(worst <= ROUND_TRIP_LIMIT, "round trip: a sample is off by more than the limit");
  endtask

  // REGISTERS

  task automatic registers();
    pimc_model model;
    pimc_model eight_terms;
    bit predictable;
    bit [31:0] value;
    model = new(6);

    value = model.dl_config(0, 8'h00, 0, predictable);
    check(value == 32'h5049_4D43 && predictable, "registers: ID");
    value = model.dl_config(0, 8'h01, 0, predictable);
    check(value == 32'h0007_0006, "registers: VERSION");

    value = model.dl_config(1, 8'h02, 32'hFFFF_FFFF, predictable);
    value = model.dl_config(0, 8'h02, 0, predictable);
    check(value == 32'h0000_0001, "registers: CONTROL keeps bit 0 alone");
    value = model.dl_config(1, 8'h03, 32'hFFFF_FFFF, predictable);
    value = model.dl_config(0, 8'h03, 0, predictable);
    check(value == 32'h0000_01FF, "registers: STEP keeps bits 8..0");
    value = model.dl_config(1, 8'h15, 32'hFFFF_FFFF, predictable);
    value = model.dl_config(0, 8'h15, 0, predictable);
    check(value == 32'h00FF_FFFF, "registers: NCO_FREQ[5] keeps 24 bits");
    value = model.dl_config(1, 8'h16, 32'h1234_5678, predictable);
    value = model.dl_config(0, 8'h16, 0, predictable);
    check(value == 0, "registers: NCO_FREQ[6] does not exist at six terms");
    value = model.dl_config(1, 8'h00, 32'h1234_5678, predictable);
    value = model.dl_config(0, 8'h00, 0, predictable);
    check(value == 32'h5049_4D43, "registers: ID ignores a write");
    value = model.dl_config(0, 8'h05, 0, predictable);
    check(!predictable, "registers: SLOT_COUNT is flagged as timing dependent");
    value = model.dl_config(0, 8'h06, 0, predictable);
    check(!predictable, "registers: BLOCK_CYCLES is flagged as timing dependent");

    eight_terms = new(8);
    value = eight_terms.dl_config(0, 8'h01, 0, predictable);
    check(value == 32'h0003_0008, "registers: VERSION of the eight-term part");
    value = eight_terms.dl_config(1, 8'h17, 32'h0012_3456, predictable);
    value = eight_terms.dl_config(0, 8'h17, 0, predictable);
    check(value == 32'h0012_3456, "registers: NCO_FREQ[7] at eight terms");

    // skipped slot: sticky bit, write 1 clears
    for (int i = 0; i < 128; i++) begin
      model.dl_sample(1000, 0, 0, 1000);
      model.ul_sample(shortint'(i), shortint'(-i));
    end
    model.run_slot(0, 1);
    value = model.dl_config(0, 8'h04, 0, predictable);
    check(value == 1, "registers: STATUS.SKIPPED after a skipped slot");
    value = model.dl_config(1, 8'h04, 0, predictable);
    value = model.dl_config(0, 8'h04, 0, predictable);
    check(value == 1, "registers: STATUS ignores a write of 0");
    value = model.dl_config(1, 8'h04, 1, predictable);
    value = model.dl_config(0, 8'h04, 0, predictable);
    check(value == 0, "registers: STATUS cleared by a write of 1");
    for (int i = 0; i < 128; i++)
      check(model.cleaned(i) == {16'(-i), 16'(i)}, "registers: a skipped block leaves uncancelled");

    $display("registers: %0d failures so far", failures);
  endtask

  // STREAM ORDER AND SKIPS

  // A frequency written inside block 0 applies from sample 128 on; the slot after a skipped one leaves
  // every weight as it was.
  task automatic stream_order();
    pimc_model model;
    bit predictable;
    bit [31:0] ignored;
    bit [23:0] phase;
    bit weights_held;
    bit weights_moved;
    complex_t held [256];
    model = new(4);

    ignored = model.dl_config(1, 8'h10, 32'h0004_0000, predictable);
    ignored = model.dl_config(1, 8'h02, 1, predictable);
    ignored = model.dl_config(1, 8'h03, 32'h0000_0043, predictable);
    phase = 0;
    for (int i = 0; i < 256; i++) begin
      complex_t x0;
      complex_t x1;
      term_vector_t products;
      if (i == 64)
        ignored = model.dl_config(1, 8'h10, 32'h0009_0000, predictable);
      x0 = random_sample(8192.0);
      x1 = random_sample(8192.0);
      model.dl_sample(shortint'(x0.re), shortint'(x0.im), shortint'(x1.re), shortint'(x1.im));
      products = basis_products(x0, x1);
      check(model.basis_window[0][i] == rotate(products[0], phase),
            $sformatf("stream order: basis sample %0d rotated with the wrong phase", i));
      phase = phase + ((i < 128) ? 24'h04_0000 : 24'h09_0000);
    end

    for (int n = 0; n < 6; n++) begin
      if (n >= 2)
        for (int i = 0; i < 128; i++) begin
          complex_t x0;
          complex_t x1;
          x0 = random_sample(8192.0);
          x1 = random_sample(8192.0);
          model.dl_sample(shortint'(x0.re), shortint'(x0.im), shortint'(x1.re), shortint'(x1.im));
        end
      for (int i = 0; i < 128; i++) begin
        complex_t d;
        d = random_sample(2000.0);
        model.ul_sample(shortint'(d.re), shortint'(d.im));
      end

      model.run_slot(n, n == 3);
      if (n == 2)
        for (int p = 0; p < 256; p++)
          held[p] = model.weight[1][p];
      if (n == 4) begin
        weights_held = 1;
        for (int p = 0; p < 256; p++)
          weights_held &= (model.weight[1][p] == held[p]);
        check(weights_held, "stream order: weights moved in the slot after a skipped one");
      end
      if (n == 5) begin
        weights_moved = 0;
        for (int p = 0; p < 256; p++)
          weights_moved |= (model.weight[1][p] != held[p]);
        check(weights_moved, "stream order: weights did not move two slots after a skip");
      end
    end
    check(model.slots_run == 5 && model.slots_skipped == 1, "stream order: slot counts");
    $display("stream order: %0d failures so far", failures);
  endtask

  // SCENARIO

  // Uplink = noise + a short filter of each rotated basis term. Returns the error power of the last eight
  // blocks under their uplink power in dB, which is what the error power falls by from block 0 (weights
  // zero, error equal to the uplink).
  function automatic real scenario(int mu_m, int mu_s, bit verbose);
    pimc_model model;
    bit predictable;
    bit [31:0] ignored;
    bit [23:0] frequency [6];
    bit [23:0] phase [6];
    real tap_re [6][PIM_TAPS];
    real tap_im [6][PIM_TAPS];
    complex_t history [6][PIM_TAPS];
    real uplink_last;
    real error_last;
    bit [31:0] checksum;
    real uplink_total;
    real pim_total;

    random_state = 64'h0123_4567_89AB_CDEF;
    model = new(6);
    for (int k = 0; k < 6; k++) begin
      frequency[k] = 24'h01_2345 * (k + 1) + 24'h00_0731 * k;
      phase[k] = 0;
      ignored = model.dl_config(1, 8'h10 + 8'(k), {8'h00, frequency[k]}, predictable);
      for (int l = 0; l < PIM_TAPS; l++) begin
        real gain;
        gain = ((k < 2) ? THIRD_ORDER_GAIN : FIFTH_ORDER_GAIN) / real'(l + 1);
        tap_re[k][l] = gain * $cos(0.7 * k + 1.3 * l + 0.2);
        tap_im[k][l] = gain * $sin(0.7 * k + 1.3 * l + 0.2);
        history[k][l] = '0;
      end
    end
    ignored = model.dl_config(1, 8'h02, 1, predictable);
    ignored = model.dl_config(1, 8'h03, {23'b0, 5'(mu_s), 4'(mu_m)}, predictable);

    uplink_total = 0.0;
    pim_total = 0.0;
    checksum = 0;
    for (int n = 0; n < scenario_blocks; n++) begin
      for (int j = 0; j < 128; j++) begin
        complex_t x0;
        complex_t x1;
        complex_t noise;
        term_vector_t products;
        real pim_re;
        real pim_im;
        x0 = random_sample(CARRIER_SIGMA);
        x1 = random_sample(CARRIER_SIGMA);
        model.dl_sample(shortint'(x0.re), shortint'(x0.im), shortint'(x1.re), shortint'(x1.im));

        products = basis_products(x0, x1);
        pim_re = 0.0;
        pim_im = 0.0;
        for (int k = 0; k < 6; k++) begin
          for (int l = PIM_TAPS - 1; l > 0; l--)
            history[k][l] = history[k][l - 1];
          history[k][0] = rotate(products[k], phase[k]);
          phase[k] = phase[k] + frequency[k];
          for (int l = 0; l < PIM_TAPS; l++) begin
            pim_re += tap_re[k][l] * history[k][l].re - tap_im[k][l] * history[k][l].im;
            pim_im += tap_re[k][l] * history[k][l].im + tap_im[k][l] * history[k][l].re;
          end
        end
        pim_total += pim_re ** 2 + pim_im ** 2;
        noise = random_sample(NOISE_SIGMA);
        model.ul_sample(to_sample(pim_re + noise.re), to_sample(pim_im + noise.im));
        if (model.ul_count > 255)
          checksum = {checksum[30:0], checksum[31]} ^ model.cleaned(model.ul_count - 256);
      end
      model.run_slot(n, 0);
      uplink_total += model.uplink_power(n);
      if (verbose)
        $display("scenario: block %2d uplink %.1f dBFS error %.1f dBFS", n,
                 decibels(model.uplink_power(n) / 2.0 ** 31), decibels(model.error_power(n) / 2.0 ** 31));
    end

    uplink_last = 0.0;
    error_last = 0.0;
    for (int n = scenario_blocks - 8; n < scenario_blocks; n++) begin
      uplink_last += model.uplink_power(n) / 8.0;
      error_last += model.error_power(n) / 8.0;
    end
    if (verbose) begin
      $display("scenario: uplink %.1f dBFS, PIM %.1f dBFS, noise %.1f dBFS, MU_M %0d MU_S %0d",
               decibels(uplink_total / scenario_blocks / 2.0 ** 31),
               decibels(pim_total / (scenario_blocks * 128) / 2.0 ** 31),
               decibels(2.0 * NOISE_SIGMA ** 2 / 2.0 ** 31), mu_m, mu_s);
      $display("scenario: last eight blocks uplink %.1f dBFS error %.1f dBFS",
               decibels(uplink_last / 2.0 ** 31), decibels(error_last / 2.0 ** 31));
      $display("scenario: checksum of the cleaned words %08h", checksum);
    end
    return decibels(uplink_last / error_last);
  endfunction

  // STEP SWEEP

  task automatic step_sweep();
    for (int mu_s = 4; mu_s <= 10; mu_s++) begin
      string line;
      line = $sformatf("sweep: MU_S %2d:", mu_s);
      for (int mu_m = 1; mu_m <= 15; mu_m += 2)
        line = {line, $sformatf(" %5.1f", scenario(mu_m, mu_s, 0))};
      $display("%s  (dB fall at MU_M 1, 3, .., 15)", line);
    end
  endtask

  // MAIN

  initial begin
    real fall;
    failures = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;

    engine_against_dft();
    engine_bin_order();
    round_trip();
    registers();
    stream_order();
    if ($value$plusargs("blocks=%d", scenario_blocks))
      $display("scenario: %0d blocks", scenario_blocks);
    if ($test$plusargs("sweep"))
      step_sweep();

    fall = scenario(STEP_MU_M, STEP_MU_S, 1);
    $display("scenario: error power falls %.1f dB (required %.0f)", fall, REQUIRED_FALL_DB);
    check(fall >= REQUIRED_FALL_DB, "scenario: the error power does not fall enough");

    if (failures == 0)
      $display("MODEL UNIT PASS");
    else
      $fatal(1, "MODEL UNIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
