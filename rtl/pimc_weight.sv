// Weight unit: block LMS update of every bin's weight and accumulation of the cancellation spectrum.
module pimc_weight #(
  parameter int NUM_TERMS = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  // ENGINE OUTPUT
  input  logic signed [22:0] out_re,
  input  logic signed [22:0] out_im,
  input  logic term_valid,
  input  logic [1:0] term_lane,
  input  logic [1:0] term_macro,
  input  logic error_valid,

  // SLOT SETTINGS
  input  logic adapt,
  input  logic [3:0] mu_m,
  input  logic [4:0] mu_s,

  // WEIGHT STORE
  input  logic [NUM_TERMS/2-1:0] ws_ce,
  input  logic ws_we,
  input  logic [NUM_TERMS/2*128-1:0] ws_rdata,
  output logic [127:0] ws_wdata,

  // SPECTRA
  input  logic sp_ce,
  input  logic sp_we,
  input  logic [255:0] sp_rdata,
  output logic [255:0] sp_wdata,
  output logic [255:0] sp_word
);

  localparam int PAIRS = NUM_TERMS / 2;

  typedef struct packed {
    logic signed [19:0] im;
    logic signed [19:0] re;
  } weight_t;

  typedef struct packed {
    logic signed [11:0] im;
    logic signed [11:0] re;
  } bin_t;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } sample_t;

  typedef struct packed {
    logic valid;
    logic [1:0] lane;
    bin_t x;
    weight_t w;
    sample_t y;
    sample_t e;
  } entry_t;

  // Read captures
  logic [PAIRS-1:0] ws_pending_q;
  logic [127:0] ws_capture_q [PAIRS];
  logic sp_pending_q;
  logic [255:0] sp_capture_q;

  // Pipeline
  entry_t stage_q [1:9];
  logic [63:0] weight_entry;
  logic [63:0] spectra_entry;
  bin_t x_old;
  sample_t e_used;
  logic signed [11:0] gradient_x_q [8];
  logic signed [8:0] gradient_e_q [8];
  logic [3:0] mantissa_q;
  weight_t new_weight;
  logic signed [10:0] output_w_q [8];
  logic signed [11:0] output_x_q [8];
  logic signed [20:0] partial_q [8];
  logic signed [28:0] gradient_re_q;
  logic signed [28:0] gradient_im_q;
  logic signed [32:0] scaled_re_q;
  logic signed [32:0] scaled_im_q;
  logic signed [33:0] rounding_q;
  logic [4:0] shift_q;
  logic signed [33:0] step_re_q;
  logic signed [33:0] step_im_q;
  logic signed [22:0] output_partial_q [8];
  logic signed [33:0] v_re_q;
  logic signed [33:0] v_im_q;
  entry_t accumulated_q [1:3];

  // Error pass
  sample_t error_bin_q [0:3];
  logic [1:0] error_lane_q;
  logic error_valid_q;

  // Clock gates
  logic [PAIRS-1:0] ws_capture_clk;
  logic sp_capture_clk;
  logic pipeline_en;
  logic pipeline_clk;

  // SATURATION
  function automatic logic signed [11:0] sat12(logic signed [23:0] value);
    if (value > 24'sd2047) begin
      return 12'sd2047;
    end else if (value < -24'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [15:0] sat16(logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sd32767;
    end else if (value < -35'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [19:0] sat20(logic signed [34:0] value);
    if (value > 35'sd524287) begin
      return 20'sd524287;
    end else if (value < -35'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  // READ CAPTURE
  // Macro read data is valid only in the cycle after the read, so each port has its own capture register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ws_pending_q <= '0;
      sp_pending_q <= 1'b0;
    end else begin
      ws_pending_q <= ws_ce & {PAIRS{!ws_we}};
      sp_pending_q <= sp_ce && !sp_we;
    end
  end

  // Each capture register has a clock gate of its own, open only in the cycle after a read of its store.
  for (genvar m = 0; m < PAIRS; m++) begin : g_capture
    pimc_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (ws_pending_q[m]),
      .scan_en (scan_en),
      .gclk    (ws_capture_clk[m])
    );

    logic [127:0] capture_q;

    always_ff @(posedge ws_capture_clk[m]) begin
      capture_q <= ws_rdata[128*m +: 128];
    end

    assign ws_capture_q[m] = capture_q;
  end

  pimc_clock_gate u_sp_capture_gate (
    .clk     (clk),
    .en      (sp_pending_q),
    .scan_en (scan_en),
    .gclk    (sp_capture_clk)
  );

  always_ff @(posedge sp_capture_clk) begin
    sp_capture_q <= sp_rdata;
  end

  // PIPELINE CLOCK
  // The pipeline runs while a bin is on its way in or through it, and in reset. Between passes every stage
  // holds an empty entry, so stopping it loses nothing.
  assign pipeline_en = rst || term_valid || error_valid || error_valid_q || stage_q[1].valid || stage_q[2].valid
                       || stage_q[3].valid || stage_q[4].valid || stage_q[5].valid || stage_q[6].valid
                       || stage_q[7].valid || stage_q[8].valid || stage_q[9].valid;

  pimc_clock_gate u_pipeline_gate (
    .clk     (clk),
    .en      (pipeline_en),
    .scan_en (scan_en),
    .gclk    (pipeline_clk)
  );

  assign sp_word = sp_capture_q;

  // STAGE 1: NEW BIN AND ITS STORED STATE
  // The pair and four-bin words were read two steps before the bin leaves the engine and stay in their
  // capture registers until the next read of the same store.
  always_comb begin
    weight_entry = '0;
    for (int m = 0; m < PAIRS; m++) begin
      if (term_macro == 2'(m)) begin
        weight_entry = ws_capture_q[m][64*term_lane[0] +: 64];
      end
    end
  end

  assign spectra_entry = sp_capture_q[64*term_lane +: 64];
  assign x_old = weight_entry[63:40];
  assign e_used = adapt ? spectra_entry[31:0] : 32'd0;

  always_ff @(posedge pipeline_clk) begin
    stage_q[1].valid <= term_valid;
    stage_q[1].lane <= term_lane;
    stage_q[1].x.re <= sat12((24'(out_re) + 24'sd64) >>> 7);
    stage_q[1].x.im <= sat12((24'(out_im) + 24'sd64) >>> 7);
    stage_q[1].w <= weight_entry[39:0];
    stage_q[1].e <= spectra_entry[31:0];
    stage_q[1].y <= spectra_entry[63:32];
    gradient_x_q[0] <= x_old.re;
    gradient_x_q[1] <= x_old.re;
    gradient_x_q[2] <= x_old.im;
    gradient_x_q[3] <= x_old.im;
    gradient_x_q[4] <= x_old.re;
    gradient_x_q[5] <= x_old.re;
    gradient_x_q[6] <= x_old.im;
    gradient_x_q[7] <= x_old.im;
    gradient_e_q[0] <= {e_used.re[15], e_used.re[15:8]};
    gradient_e_q[1] <= {1'b0, e_used.re[7:0]};
    gradient_e_q[2] <= {e_used.im[15], e_used.im[15:8]};
    gradient_e_q[3] <= {1'b0, e_used.im[7:0]};
    gradient_e_q[4] <= {e_used.im[15], e_used.im[15:8]};
    gradient_e_q[5] <= {1'b0, e_used.im[7:0]};
    gradient_e_q[6] <= {e_used.re[15], e_used.re[15:8]};
    gradient_e_q[7] <= {1'b0, e_used.re[7:0]};
    if (rst) begin
      stage_q[1].valid <= 1'b0;
    end
  end

  // STAGE 2: GRADIENT PRODUCTS
  // Each error component is split into a signed high byte and an unsigned low byte, and every partial product
  // has its own operand registers, so that a stage holds one 12 x 9 multiplier per product.
  always_ff @(posedge pipeline_clk) begin
    stage_q[2] <= stage_q[1];
    for (int i = 0; i < 8; i++) begin
      partial_q[i] <= gradient_x_q[i] * gradient_e_q[i];
    end
    if (rst) begin
      stage_q[2].valid <= 1'b0;
    end
  end

  // STAGE 3: GRADIENT
  always_ff @(posedge pipeline_clk) begin
    stage_q[3] <= stage_q[2];
    gradient_re_q <= (29'(partial_q[0]) <<< 8) + 29'(partial_q[1]) + (29'(partial_q[2]) <<< 8) + 29'(partial_q[3]);
    gradient_im_q <= (29'(partial_q[4]) <<< 8) + 29'(partial_q[5]) - (29'(partial_q[6]) <<< 8) - 29'(partial_q[7]);
    if (rst) begin
      stage_q[3].valid <= 1'b0;
    end
  end

  // STAGE 4: STEP MANTISSA
  // The step and its rounding constant are copied into the unit, as they stay constant through a slot.
  always_ff @(posedge pipeline_clk) begin
    mantissa_q <= mu_m;
    shift_q <= mu_s;
    rounding_q <= mu_s == 5'd0 ? 34'sd0 : 34'sd1 <<< (mu_s - 5'd1);
  end

  always_ff @(posedge pipeline_clk) begin
    stage_q[4] <= stage_q[3];
    scaled_re_q <= gradient_re_q * $signed({1'b0, mantissa_q});
    scaled_im_q <= gradient_im_q * $signed({1'b0, mantissa_q});
    if (rst) begin
      stage_q[4].valid <= 1'b0;
    end
  end

  // STAGE 5: STEP EXPONENT WITH ROUNDING
  always_ff @(posedge pipeline_clk) begin
    stage_q[5] <= stage_q[4];
    step_re_q <= (34'(scaled_re_q) + rounding_q) >>> shift_q;
    step_im_q <= (34'(scaled_im_q) + rounding_q) >>> shift_q;
    if (rst) begin
      stage_q[5].valid <= 1'b0;
    end
  end

  // STAGE 6: NEW WEIGHT
  assign new_weight.re = sat20(35'(stage_q[5].w.re) + 35'(step_re_q));
  assign new_weight.im = sat20(35'(stage_q[5].w.im) + 35'(step_im_q));

  always_ff @(posedge pipeline_clk) begin
    stage_q[6] <= stage_q[5];
    stage_q[6].w <= new_weight;
    output_w_q[0] <= {new_weight.re[19], new_weight.re[19:10]};
    output_w_q[1] <= {1'b0, new_weight.re[9:0]};
    output_w_q[2] <= {new_weight.im[19], new_weight.im[19:10]};
    output_w_q[3] <= {1'b0, new_weight.im[9:0]};
    output_w_q[4] <= {new_weight.re[19], new_weight.re[19:10]};
    output_w_q[5] <= {1'b0, new_weight.re[9:0]};
    output_w_q[6] <= {new_weight.im[19], new_weight.im[19:10]};
    output_w_q[7] <= {1'b0, new_weight.im[9:0]};
    output_x_q[0] <= stage_q[5].x.re;
    output_x_q[1] <= stage_q[5].x.re;
    output_x_q[2] <= stage_q[5].x.im;
    output_x_q[3] <= stage_q[5].x.im;
    output_x_q[4] <= stage_q[5].x.im;
    output_x_q[5] <= stage_q[5].x.im;
    output_x_q[6] <= stage_q[5].x.re;
    output_x_q[7] <= stage_q[5].x.re;
    if (rst) begin
      stage_q[6].valid <= 1'b0;
    end
  end

  // STAGE 7: CANCELLATION PRODUCTS
  // Each weight component is split into a signed high part and an unsigned low part of ten bits.
  always_ff @(posedge pipeline_clk) begin
    stage_q[7] <= stage_q[6];
    for (int i = 0; i < 8; i++) begin
      output_partial_q[i] <= output_w_q[i] * output_x_q[i];
    end
    if (rst) begin
      stage_q[7].valid <= 1'b0;
    end
  end

  // STAGE 8: CANCELLATION BIN
  // The rounding half of the later shift is added here with the partial products.
  always_ff @(posedge pipeline_clk) begin
    stage_q[8] <= stage_q[7];
    v_re_q <= (34'(output_partial_q[0]) <<< 10) + 34'(output_partial_q[1]) - (34'(output_partial_q[2]) <<< 10)
              - 34'(output_partial_q[3]) + 34'sd32768;
    v_im_q <= (34'(output_partial_q[4]) <<< 10) + 34'(output_partial_q[5]) + (34'(output_partial_q[6]) <<< 10)
              + 34'(output_partial_q[7]) + 34'sd32768;
    if (rst) begin
      stage_q[8].valid <= 1'b0;
    end
  end

  // STAGE 9: SPECTRUM ACCUMULATION
  always_ff @(posedge pipeline_clk) begin
    stage_q[9] <= stage_q[8];
    stage_q[9].y.re <= sat16(35'(stage_q[8].y.re) + 35'(v_re_q >>> 16));
    stage_q[9].y.im <= sat16(35'(stage_q[8].y.im) + 35'(v_im_q >>> 16));
    if (rst) begin
      stage_q[9].valid <= 1'b0;
    end
  end

  // WEIGHT STORE WRITE
  // A pair is written once its odd bin has its new weight, with the even bin one stage further on.
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      ws_wdata <= '0;
    end else if (stage_q[6].valid && stage_q[6].lane[0]) begin
      ws_wdata <= {stage_q[6].x, stage_q[6].w, stage_q[7].x, stage_q[7].w};
    end
  end

  // ERROR PASS
  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= error_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    error_lane_q <= term_lane;
    error_bin_q[0].re <= sat16((35'(out_re) + 35'sd4) >>> 3);
    error_bin_q[0].im <= sat16((35'(out_im) + 35'sd4) >>> 3);
    error_bin_q[1] <= error_bin_q[0];
    error_bin_q[2] <= error_bin_q[1];
    error_bin_q[3] <= error_bin_q[2];
  end

  // SPECTRA WRITE
  // Term passes write back each bin's error unchanged with the new spectrum; the error pass writes the new
  // error and clears the spectrum for the next slot.
  always_ff @(posedge pipeline_clk) begin
    accumulated_q[1] <= stage_q[9];
    accumulated_q[2] <= accumulated_q[1];
    accumulated_q[3] <= accumulated_q[2];
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      sp_wdata <= '0;
    end else if (stage_q[9].valid && stage_q[9].lane == 2'd3) begin
      sp_wdata <= {stage_q[9].y, stage_q[9].e, accumulated_q[1].y, accumulated_q[1].e,
                   accumulated_q[2].y, accumulated_q[2].e, accumulated_q[3].y, accumulated_q[3].e};
    end else if (error_valid_q && error_lane_q == 2'd3) begin
      sp_wdata <= {32'd0, error_bin_q[0], 32'd0, error_bin_q[1], 32'd0, error_bin_q[2], 32'd0, error_bin_q[3]};
    end
  end

endmodule
