// Single-delay-feedback butterfly stage of the transform engine with its delay line in registers.
module pimc_fft_register_stage #(
  parameter int SPAN = 16,
  parameter int INPUT_DELAY = 0,
  parameter bit ROTATE = 1'b0,
  parameter bit SCALED = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  localparam int SPAN_BITS = $clog2(SPAN);

  logic [7:0] position;                          // frame position of the word at in_re, in_im
  logic butterfly;
  logic rotate;
  logic signed [22:0] line_re [SPAN];
  logic signed [22:0] line_im [SPAN];
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic signed [22:0] difference_re;
  logic signed [22:0] difference_im;
  logic signed [22:0] rotated_re;
  logic signed [22:0] rotated_im;

  // POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 8'(-1 - INPUT_DELAY);
    end else if (en) begin
      position <= position + 8'd1;
    end
  end

  assign butterfly = position[SPAN_BITS];

  // The second quarter of each stored half leaves rotated by -j.
  if (ROTATE) begin : g_rotate
    assign rotate = !position[SPAN_BITS] && position[SPAN_BITS-1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // BUTTERFLY
  pimc_fft_butterfly #(
    .SCALED (SCALED)
  ) u_butterfly (
    .a_re          (line_re[SPAN-1]),
    .a_im          (line_im[SPAN-1]),
    .c_re          (in_re),
    .c_im          (in_im),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im),
    .rotated_re    (rotated_re),
    .rotated_im    (rotated_im)
  );

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (en) begin
      line_re[0] <= butterfly ? difference_re : in_re;
      line_im[0] <= butterfly ? difference_im : in_im;
      for (int i = 1; i < SPAN; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (en) begin
      if (butterfly) begin
        out_re <= sum_re;
        out_im <= sum_im;
      end else if (rotate) begin
        out_re <= rotated_re;
        out_im <= rotated_im;
      end else begin
        out_re <= line_re[SPAN-1];
        out_im <= line_im[SPAN-1];
      end
    end
  end

endmodule
