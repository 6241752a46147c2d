// Radix-2 butterfly of the transform engine, with the -j rotation of a stored word.
module pimc_fft_butterfly #(
  parameter bit SCALED = 1'b0
) (
  input  logic signed [22:0] a_re,
  input  logic signed [22:0] a_im,
  input  logic signed [22:0] c_re,
  input  logic signed [22:0] c_im,
  output logic signed [22:0] sum_re,
  output logic signed [22:0] sum_im,
  output logic signed [22:0] difference_re,
  output logic signed [22:0] difference_im,
  output logic signed [22:0] rotated_re,
  output logic signed [22:0] rotated_im
);

  localparam logic signed [22:0] WORD_MAX = {1'b0, {22{1'b1}}};
  localparam logic signed [22:0] WORD_MIN = {1'b1, {22{1'b0}}};

  function automatic logic signed [22:0] clamp(input logic signed [23:0] value);
    if (value[23] != value[22]) begin
      return value[23] ? WORD_MIN : WORD_MAX;
    end
    return value[22:0];
  endfunction

  logic signed [23:0] negated_re;

  // SUM AND DIFFERENCE
  if (SCALED) begin : g_scaled
    logic signed [24:0] sum_wide_re;
    logic signed [24:0] sum_wide_im;
    logic signed [24:0] difference_wide_re;
    logic signed [24:0] difference_wide_im;

    assign sum_wide_re = 25'(a_re) + 25'(c_re) + 25'sd1;
    assign sum_wide_im = 25'(a_im) + 25'(c_im) + 25'sd1;
    assign difference_wide_re = 25'(a_re) - 25'(c_re) + 25'sd1;
    assign difference_wide_im = 25'(a_im) - 25'(c_im) + 25'sd1;

    // Halving a - c + 1 gives +2^22 for a = 2^22 - 1, c = -2^22, one above the word. It is clamped to
    // 2^22 - 1, which every output conversion maps to the same value as the unbounded result.
    assign sum_re = clamp(sum_wide_re[24:1]);
    assign sum_im = clamp(sum_wide_im[24:1]);
    assign difference_re = clamp(difference_wide_re[24:1]);
    assign difference_im = clamp(difference_wide_im[24:1]);
  end else begin : g_saturated
    logic signed [23:0] sum_wide_re;
    logic signed [23:0] sum_wide_im;
    logic signed [23:0] difference_wide_re;
    logic signed [23:0] difference_wide_im;

    assign sum_wide_re = a_re + c_re;
    assign sum_wide_im = a_im + c_im;
    assign difference_wide_re = a_re - c_re;
    assign difference_wide_im = a_im - c_im;

    assign sum_re = clamp(sum_wide_re);
    assign sum_im = clamp(sum_wide_im);
    assign difference_re = clamp(difference_wide_re);
    assign difference_im = clamp(difference_wide_im);
  end

  // MINUS J
  assign negated_re = -a_re;
  assign rotated_re = a_im;
  assign rotated_im = clamp(negated_re);

endmodule
