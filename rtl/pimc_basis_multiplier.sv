// Shared complex multiplier of the basis generator, two pipeline stages.
module pimc_basis_multiplier (
  input  logic clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  // STAGE 1: HALF PRODUCTS
  // Each 16 x 16 product is split on the second operand into a signed high byte and an unsigned low byte, so
  // that a stage holds one 16 x 8 multiply.
  logic signed [23:0] re_re_high;
  logic signed [24:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [24:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [24:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * $signed(b_re[15:8]);
    re_re_low <= a_re * $signed({1'b0, b_re[7:0]});
    im_im_high <= a_im * $signed(b_im[15:8]);
    im_im_low <= a_im * $signed({1'b0, b_im[7:0]});
    re_im_high <= a_re * $signed(b_im[15:8]);
    re_im_low <= a_re * $signed({1'b0, b_im[7:0]});
    im_re_high <= a_im * $signed(b_re[15:8]);
    im_re_low <= a_im * $signed({1'b0, b_re[7:0]});
  end

  // STAGE 2: SUM, ROUND, SATURATE
  logic signed [32:0] re_sum;
  logic signed [32:0] im_sum;
  logic signed [17:0] re_scaled;
  logic signed [17:0] im_scaled;

  assign re_sum = (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low) + 33'sd16384;
  assign im_sum = (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low) + 33'sd16384;
  assign re_scaled = 18'(re_sum >>> 15);
  assign im_scaled = 18'(im_sum >>> 15);

  always_comb begin
    if (re_scaled > 18'sd32767) begin
      product_re = 16'sd32767;
    end else if (re_scaled < -18'sd32768) begin
      product_re = -16'sd32768;
    end else begin
      product_re = re_scaled[15:0];
    end
  end

  always_comb begin
    if (im_scaled > 18'sd32767) begin
      product_im = 16'sd32767;
    end else if (im_scaled < -18'sd32768) begin
      product_im = -16'sd32768;
    end else begin
      product_im = im_scaled[15:0];
    end
  end

endmodule
