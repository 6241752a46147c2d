// Twiddle multiplier between two butterfly pairs of the transform engine.
module pimc_fft_twiddle #(
  parameter int STAGE = 2,
  parameter int INPUT_DELAY = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  import pimc_tables_pkg::TWIDDLE_COS;
  import pimc_tables_pkg::TWIDDLE_SIN;

  localparam int GROUP = 256 >> STAGE;
  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int SCALE = 64 / GROUP;
  localparam logic signed [26:0] WORD_MAX = 27'sd4194303;
  localparam logic signed [26:0] WORD_MIN = -27'sd4194304;

  function automatic logic signed [22:0] clamp(input logic signed [26:0] value);
    if (value > WORD_MAX) begin
      return WORD_MAX[22:0];
    end
    if (value < WORD_MIN) begin
      return WORD_MIN[22:0];
    end
    return value[22:0];
  endfunction

  logic [7:0] next_position;                     // frame position of the word that arrives next
  logic [1:0] quarter;
  logic [7:0] offset;
  logic [7:0] exponent;
  logic signed [15:0] cosine [2];                // copy 0 for the products of in_re, copy 1 for in_im
  logic signed [15:0] sine [2];
  logic signed [7:0] cosine_high [2];
  logic signed [8:0] cosine_low [2];
  logic signed [7:0] sine_high [2];
  logic signed [8:0] sine_low [2];
  logic signed [31:0] real_high;
  logic signed [31:0] real_low;
  logic signed [31:0] imaginary_high;
  logic signed [31:0] imaginary_low;
  logic signed [40:0] real_wide;
  logic signed [40:0] imaginary_wide;

  // COEFFICIENT ADDRESS
  // Word q of the stream is multiplied by W256^e with e = (q mod GROUP) * bitrev2(q / GROUP mod 4) * SCALE.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= 8'(-INPUT_DELAY);
    end else if (en) begin
      next_position <= next_position + 8'd1;
    end
  end

  assign quarter = next_position[GROUP_BITS+1:GROUP_BITS];
  assign offset = next_position & 8'(GROUP - 1);
  assign exponent = 8'(offset * {quarter[0], quarter[1]} * SCALE);

  // COEFFICIENT REGISTERS
  // Loaded with the coefficient of the word that enters in_re, in_im at the same edge. Each coefficient is
  // held twice, one copy for the products of each input, which halves the load on its multiplier selects.
  always_ff @(posedge clk) begin
    if (en) begin
      for (int i = 0; i < 2; i++) begin
        cosine[i] <= TWIDDLE_COS[exponent];
        sine[i] <= TWIDDLE_SIN[exponent];
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed high byte and an unsigned low byte, so that the first cycle
  // holds only 23 x 8 multiplies, summed in pairs.
  for (genvar i = 0; i < 2; i++) begin : g_split
    assign cosine_high[i] = cosine[i][15:8];
    assign cosine_low[i] = {1'b0, cosine[i][7:0]};
    assign sine_high[i] = sine[i][15:8];
    assign sine_low[i] = {1'b0, sine[i][7:0]};
  end

  always_ff @(posedge clk) begin
    if (en) begin
      real_high <= in_re * cosine_high[0] + in_im * sine_high[1];
      real_low <= in_re * cosine_low[0] + in_im * sine_low[1];
      imaginary_high <= in_im * cosine_high[1] - in_re * sine_high[0];
      imaginary_low <= in_im * cosine_low[1] - in_re * sine_low[0];
    end
  end

  // ROUNDING AND SATURATION
  assign real_wide = (41'(real_high) <<< 8) + 41'(real_low) + 41'sd8192;
  assign imaginary_wide = (41'(imaginary_high) <<< 8) + 41'(imaginary_low) + 41'sd8192;

  always_ff @(posedge clk) begin
    if (en) begin
      out_re <= clamp(real_wide[40:14]);
      out_im <= clamp(imaginary_wide[40:14]);
    end
  end

endmodule
