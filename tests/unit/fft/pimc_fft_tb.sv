`timescale 1ps / 1ps

module pimc_fft_tb;

  import pimc_tables_pkg::TWIDDLE_COS;
  import pimc_tables_pkg::TWIDDLE_SIN;

  localparam int LATENCY = 270;
  localparam int POINTS = 256;
  localparam int CLOCK_LOW = 470;
  localparam int CLOCK_HIGH = 471;
  localparam int SEGMENT_FRAMES = 48;
  localparam int SEGMENTS = 4;
  localparam int CYCLE_LIMIT = 400000;
  localparam longint WORD_MAX = 64'sd4194303;
  localparam longint WORD_MIN = -64'sd4194304;

  typedef longint frame_t [POINTS];

  // DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic en = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic signed [22:0] out_re;
  logic signed [22:0] out_im;
  logic line128_wen;
  logic [6:0] line128_waddr;
  logic [63:0] line128_wdata;
  logic line128_ren;
  logic [6:0] line128_raddr;
  logic [63:0] line128_rdata;
  logic line64_wen;
  logic [5:0] line64_waddr;
  logic [63:0] line64_wdata;
  logic line64_ren;
  logic [5:0] line64_raddr;
  logic [63:0] line64_rdata;
  logic line32_wen;
  logic [4:0] line32_waddr;
  logic [45:0] line32_wdata;
  logic line32_ren;
  logic [4:0] line32_raddr;
  logic [45:0] line32_rdata;

  pimc_fft dut (
    .clk           (clk),
    .rst           (rst),
    .en            (en),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_re        (out_re),
    .out_im        (out_im),
    .line128_wen   (line128_wen),
    .line128_waddr (line128_waddr),
    .line128_wdata (line128_wdata),
    .line128_ren   (line128_ren),
    .line128_raddr (line128_raddr),
    .line128_rdata (line128_rdata),
    .line64_wen    (line64_wen),
    .line64_waddr  (line64_waddr),
    .line64_wdata  (line64_wdata),
    .line64_ren    (line64_ren),
    .line64_raddr  (line64_raddr),
    .line64_rdata  (line64_rdata),
    .line32_wen    (line32_wen),
    .line32_waddr  (line32_waddr),
    .line32_wdata  (line32_wdata),
    .line32_ren    (line32_ren),
    .line32_raddr  (line32_raddr),
    .line32_rdata  (line32_rdata)
  );

  fft_line #(.WORDS(128), .WIDTH(64)) u_line128 (
    .clk   (clk),
    .wen   (line128_wen),
    .waddr (line128_waddr),
    .wdata (line128_wdata),
    .ren   (line128_ren),
    .raddr (line128_raddr),
    .rdata (line128_rdata)
  );

  fft_line #(.WORDS(64), .WIDTH(64)) u_line64 (
    .clk   (clk),
    .wen   (line64_wen),
    .waddr (line64_waddr),
    .wdata (line64_wdata),
    .ren   (line64_ren),
    .raddr (line64_raddr),
    .rdata (line64_rdata)
  );

  fft_line #(.WORDS(32), .WIDTH(46)) u_line32 (
    .clk   (clk),
    .wen   (line32_wen),
    .waddr (line32_waddr),
    .wdata (line32_wdata),
    .ren   (line32_ren),
    .raddr (line32_raddr),
    .rdata (line32_rdata)
  );

  always begin
    #CLOCK_LOW clk = 1'b1;
    #CLOCK_HIGH clk = 1'b0;
  end

  // REFERENCE
  function automatic longint saturate(longint value);
    if (value > WORD_MAX) begin
      return WORD_MAX;
    end
    if (value < WORD_MIN) begin
      return WORD_MIN;
    end
    return value;
  endfunction

  function automatic int bitrev2(int value);
    return ((value & 1) << 1) | ((value >> 1) & 1);
  endfunction

  int clamped_words = 0;

  // Radix-2^2 decimation in frequency in place; position p ends up holding bin bitrev8(p).
  function automatic void transform(ref frame_t x_re, ref frame_t x_im, input int last_stage = 8);
    for (int stage = 1; stage <= last_stage; stage++) begin
      int span;
      span = POINTS >> stage;
      for (int start = 0; start < POINTS; start += 2 * span) begin
        for (int i = 0; i < span; i++) begin
          longint a_re;
          longint a_im;
          longint c_re;
          longint c_im;
          longint sum_re;
          longint sum_im;
          longint difference_re;
          longint difference_im;
          longint swap;
          a_re = x_re[start + i];
          a_im = x_im[start + i];
          c_re = x_re[start + i + span];
          c_im = x_im[start + i + span];
          if (stage < 8) begin
            sum_re = saturate(a_re + c_re);
            sum_im = saturate(a_im + c_im);
            difference_re = saturate(a_re - c_re);
            difference_im = saturate(a_im - c_im);
          end else begin
            sum_re = (a_re + c_re + 1) >>> 1;
            sum_im = (a_im + c_im + 1) >>> 1;
            difference_re = (a_re - c_re + 1) >>> 1;
            difference_im = (a_im - c_im + 1) >>> 1;
          end
          if (stage % 2 == 1 && i >= span / 2) begin
            swap = difference_re;
            difference_re = difference_im;
            difference_im = saturate(-swap);
          end
          x_re[start + i] = sum_re;
          x_im[start + i] = sum_im;
          x_re[start + i + span] = difference_re;
          x_im[start + i + span] = difference_im;
        end
      end

      if (stage == 2 || stage == 4 || stage == 6) begin
        int group;
        group = POINTS >> stage;
        for (int q = 0; q < POINTS; q++) begin
          int exponent;
          longint cosine;
          longint sine;
          longint product_re;
          longint product_im;
          exponent = ((q % group) * bitrev2((q / group) % 4) * (POINTS / (4 * group))) % POINTS;
          cosine = longint'(TWIDDLE_COS[exponent]);
          sine = longint'(TWIDDLE_SIN[exponent]);
          product_re = x_re[q] * cosine + x_im[q] * sine;
          product_im = x_im[q] * cosine - x_re[q] * sine;
          x_re[q] = saturate((product_re + 8192) >>> 14);
          x_im[q] = saturate((product_im + 8192) >>> 14);
        end
      end
    end

    // The last stage can reach +2^22, one above the 23-bit word, and the engine clamps it.
    for (int q = 0; q < POINTS && last_stage == 8; q++) begin
      if (x_re[q] > WORD_MAX || x_im[q] > WORD_MAX) begin
        clamped_words++;
      end
      x_re[q] = saturate(x_re[q]);
      x_im[q] = saturate(x_im[q]);
    end
  endfunction

  // STIMULUS
  localparam int KINDS = 8;
  int kind_count [KINDS];

  function automatic longint full_scale();
    return ($urandom_range(1) == 1) ? 64'sd32767 : -64'sd32768;
  endfunction

  function automatic void make_frame(int kind, ref frame_t x_re, ref frame_t x_im);
    int place;
    longint level_re;
    longint level_im;
    place = $urandom_range(POINTS - 1);
    level_re = full_scale();
    level_im = full_scale();
    for (int t = 0; t < POINTS; t++) begin
      case (kind)
        0: begin
          x_re[t] = longint'($signed(16'($urandom)));
          x_im[t] = longint'($signed(16'($urandom)));
        end
        1: begin
          x_re[t] = full_scale();
          x_im[t] = full_scale();
        end
        2: begin
          x_re[t] = level_re;
          x_im[t] = level_im;
        end
        3: begin
          x_re[t] = (t == place) ? level_re : 0;
          x_im[t] = (t == place) ? level_im : 0;
        end
        4: begin
          x_re[t] = longint'($urandom_range(200)) - 100;
          x_im[t] = longint'($urandom_range(200)) - 100;
        end
        5: begin
          x_re[t] = 0;
          x_im[t] = 0;
        end
        default: begin
          x_re[t] = (t % 2 == 0) ? level_re : -level_re - 1;
          x_im[t] = (t % 4 < 2) ? level_im : -level_im - 1;
        end
      endcase
    end
  endfunction

  // Stage 7 adds stage-6 words 4m and 4m+2, and 4m+1 and 4m+3, into the pair that stage 8 combines. Each
  // input sample feeds exactly one of these four words, so its signs are taken from its impulse response to
  // drive the pair to +max and -max and the last difference to +2^22. Groups m = 0 and 1 have real weights
  // and stay short of saturation.
  function automatic void make_clamp_frame(ref frame_t x_re, ref frame_t x_im);
    frame_t y_re;
    frame_t y_im;
    int base;
    int word;
    int direction;
    base = 4 * $urandom_range(63, 2);
    for (int t = 0; t < POINTS; t++) begin
      for (int q = 0; q < POINTS; q++) begin
        y_re[q] = 0;
        y_im[q] = 0;
      end
      y_re[t] = 16384;
      transform(y_re, y_im, 6);
      word = base + t % 4;
      direction = (t % 2 == 0) ? 1 : -1;
      x_re[t] = (direction * y_re[word] >= 0) ? 64'sd32767 : -64'sd32768;
      x_im[t] = (direction * y_im[word] <= 0) ? 64'sd32767 : -64'sd32768;
    end
  endfunction

  // CHECKING
  frame_t expected_re [$];
  frame_t expected_im [$];
  frame_t feed_re;
  frame_t feed_im;
  longint advanced = 0;
  longint checked_words = 0;
  int errors = 0;
  int stall_percent = 0;
  bit checking = 1'b0;

  task automatic report(string message);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && checking && en) begin
      longint index;
      int position;
      index = advanced - LATENCY;
      if (index >= 0 && expected_re.size() == 0) begin
        report($sformatf("output word %0d has no frame", index));
      end else if (index >= 0) begin
        position = int'(index % POINTS);
        if ($isunknown({out_re, out_im})) begin
          report($sformatf("frame word %0d, position %0d: unknown bits", index / POINTS, position));
        end
        if (longint'(out_re) != expected_re[0][position] || longint'(out_im) != expected_im[0][position]) begin
          report($sformatf("frame word %0d, position %0d: (%0d, %0d), expected (%0d, %0d)", index / POINTS,
                           position, out_re, out_im, expected_re[0][position], expected_im[0][position]));
        end
        checked_words++;
        if (position == POINTS - 1) begin
          void'(expected_re.pop_front());
          void'(expected_im.pop_front());
        end
      end
      advanced++;
    end
  end

  // The unused bits of the 64-bit lines stay at zero.
  always @(posedge clk) begin
    if (line128_wen && line128_wdata[63:46] != '0) begin
      report("line128 upper bits written");
    end
    if (line64_wen && line64_wdata[63:46] != '0) begin
      report("line64 upper bits written");
    end
    if (!en && (line128_wen || line128_ren || line64_wen || line64_ren || line32_wen || line32_ren)) begin
      report("line access in a stalled cycle");
    end
  end

  // DRIVER
  task automatic feed_frame(int kind);
    frame_t y_re;
    frame_t y_im;
    if (kind == 7) begin
      make_clamp_frame(feed_re, feed_im);
    end else begin
      make_frame(kind, feed_re, feed_im);
    end
    y_re = feed_re;
    y_im = feed_im;
    transform(y_re, y_im);
    expected_re.push_back(y_re);
    expected_im.push_back(y_im);
    kind_count[kind]++;

    for (int t = 0; t < POINTS; t++) begin
      while ($urandom_range(99) < stall_percent) begin
        repeat ($urandom_range(5, 1)) begin
          en <= 1'b0;
          in_re <= 16'($urandom);
          in_im <= 16'($urandom);
          @(negedge clk);
        end
      end
      en <= 1'b1;
      in_re <= 16'(feed_re[t]);
      in_im <= 16'(feed_im[t]);
      @(negedge clk);
    end
  endtask

  // Two zero frames, as the fill frames of a slot, carry every earlier frame out of the engine.
  task automatic drain();
    feed_frame(5);
    feed_frame(5);
  endtask

  task automatic reset_engine(int cycles);
    rst <= 1'b1;
    en <= 1'b0;
    repeat (cycles) @(negedge clk);
    expected_re.delete();
    expected_im.delete();
    advanced = 0;
    checking = 1'b1;
    rst <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int cut;
    @(negedge clk);
    reset_engine(4);

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      stall_percent = (segment == 0) ? 0 : (segment == 1) ? 10 : (segment == 2) ? 30 : 50;
      for (int frame = 0; frame < SEGMENT_FRAMES; frame++) begin
        feed_frame((frame < KINDS) ? frame : $urandom_range(KINDS - 2));
      end

      // A reset in the middle of traffic, then the engine starts over from position 0.
      if (segment == 1) begin
        cut = $urandom_range(POINTS - 1);
        repeat (cut) begin
          en <= 1'b1;
          in_re <= 16'($urandom);
          in_im <= 16'($urandom);
          @(negedge clk);
        end
        checking = 1'b0;
        reset_engine(3);
      end else begin
        drain();
      end
    end

    $display("frames: %0d random, %0d full scale, %0d constant, %0d impulse, %0d small, %0d zero, %0d alternating, %0d clamp",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
             kind_count[6], kind_count[7]);
    $display("words checked %0d, words clamped in the last stage %0d, errors %0d", checked_words, clamped_words,
             errors);
    if (errors == 0 && checked_words > 0 && clamped_words > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("watchdog: %0d cycles", CYCLE_LIMIT);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
