// Streaming 256-point radix-2^2 transform engine with single-delay-feedback stages.
module pimc_fft (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im,

  // DELAY LINES
  output logic line128_wen,
  output logic [6:0] line128_waddr,
  output logic [63:0] line128_wdata,
  output logic line128_ren,
  output logic [6:0] line128_raddr,
  input  logic [63:0] line128_rdata,
  output logic line64_wen,
  output logic [5:0] line64_waddr,
  output logic [63:0] line64_wdata,
  output logic line64_ren,
  output logic [5:0] line64_raddr,
  input  logic [63:0] line64_rdata,
  output logic line32_wen,
  output logic [4:0] line32_waddr,
  output logic [45:0] line32_wdata,
  output logic line32_ren,
  output logic [4:0] line32_raddr,
  input  logic [45:0] line32_rdata
);

  // PIPELINE OFFSETS
  // Advancing edges from the input register to the input of each stage. A butterfly stage of span h takes
  // h + 1 edges and a twiddle multiplier two, so the last output register is 269 edges behind the input
  // register and a word leaves 270 edges after it was taken (pimc_pkg::FFT_LATENCY). Callers count their own
  // frame positions from that figure.
  localparam int DELAY_STAGE1 = 0;
  localparam int DELAY_STAGE2 = DELAY_STAGE1 + 129;
  localparam int DELAY_TWIDDLE2 = DELAY_STAGE2 + 65;
  localparam int DELAY_STAGE3 = DELAY_TWIDDLE2 + 2;
  localparam int DELAY_STAGE4 = DELAY_STAGE3 + 33;
  localparam int DELAY_TWIDDLE4 = DELAY_STAGE4 + 17;
  localparam int DELAY_STAGE5 = DELAY_TWIDDLE4 + 2;
  localparam int DELAY_STAGE6 = DELAY_STAGE5 + 9;
  localparam int DELAY_TWIDDLE6 = DELAY_STAGE6 + 5;
  localparam int DELAY_STAGE7 = DELAY_TWIDDLE6 + 2;
  localparam int DELAY_STAGE8 = DELAY_STAGE7 + 3;

  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic signed [22:0] stage_re [1:11];           // output of stage or multiplier n, in pipeline order
  logic signed [22:0] stage_im [1:11];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (en) begin
      input_re <= in_re;
      input_im <= in_im;
    end
  end

  // STAGES 1 AND 2
  pimc_fft_memory_stage #(
    .SPAN        (128),
    .LINE_WIDTH  (64),
    .INPUT_DELAY (DELAY_STAGE1),
    .ROTATE      (1'b1)
  ) u_stage1 (
    .clk        (clk),
    .rst        (rst),
    .en         (en),
    .in_re      (23'(input_re)),
    .in_im      (23'(input_im)),
    .out_re     (stage_re[1]),
    .out_im     (stage_im[1]),
    .line_wen   (line128_wen),
    .line_waddr (line128_waddr),
    .line_wdata (line128_wdata),
    .line_ren   (line128_ren),
    .line_raddr (line128_raddr),
    .line_rdata (line128_rdata)
  );

  pimc_fft_memory_stage #(
    .SPAN        (64),
    .LINE_WIDTH  (64),
    .INPUT_DELAY (DELAY_STAGE2),
    .ROTATE      (1'b0)
  ) u_stage2 (
    .clk        (clk),
    .rst        (rst),
    .en         (en),
    .in_re      (stage_re[1]),
    .in_im      (stage_im[1]),
    .out_re     (stage_re[2]),
    .out_im     (stage_im[2]),
    .line_wen   (line64_wen),
    .line_waddr (line64_waddr),
    .line_wdata (line64_wdata),
    .line_ren   (line64_ren),
    .line_raddr (line64_raddr),
    .line_rdata (line64_rdata)
  );

  pimc_fft_twiddle #(
    .STAGE       (2),
    .INPUT_DELAY (DELAY_TWIDDLE2)
  ) u_twiddle2 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[2]),
    .in_im  (stage_im[2]),
    .out_re (stage_re[3]),
    .out_im (stage_im[3])
  );

  // STAGES 3 AND 4
  pimc_fft_memory_stage #(
    .SPAN        (32),
    .LINE_WIDTH  (46),
    .INPUT_DELAY (DELAY_STAGE3),
    .ROTATE      (1'b1)
  ) u_stage3 (
    .clk        (clk),
    .rst        (rst),
    .en         (en),
    .in_re      (stage_re[3]),
    .in_im      (stage_im[3]),
    .out_re     (stage_re[4]),
    .out_im     (stage_im[4]),
    .line_wen   (line32_wen),
    .line_waddr (line32_waddr),
    .line_wdata (line32_wdata),
    .line_ren   (line32_ren),
    .line_raddr (line32_raddr),
    .line_rdata (line32_rdata)
  );

  pimc_fft_register_stage #(
    .SPAN        (16),
    .INPUT_DELAY (DELAY_STAGE4),
    .ROTATE      (1'b0),
    .SCALED      (1'b0)
  ) u_stage4 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[4]),
    .in_im  (stage_im[4]),
    .out_re (stage_re[5]),
    .out_im (stage_im[5])
  );

  pimc_fft_twiddle #(
    .STAGE       (4),
    .INPUT_DELAY (DELAY_TWIDDLE4)
  ) u_twiddle4 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[5]),
    .in_im  (stage_im[5]),
    .out_re (stage_re[6]),
    .out_im (stage_im[6])
  );

  // STAGES 5 AND 6
  pimc_fft_register_stage #(
    .SPAN        (8),
    .INPUT_DELAY (DELAY_STAGE5),
    .ROTATE      (1'b1),
    .SCALED      (1'b0)
  ) u_stage5 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[6]),
    .in_im  (stage_im[6]),
    .out_re (stage_re[7]),
    .out_im (stage_im[7])
  );

  pimc_fft_register_stage #(
    .SPAN        (4),
    .INPUT_DELAY (DELAY_STAGE6),
    .ROTATE      (1'b0),
    .SCALED      (1'b0)
  ) u_stage6 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[7]),
    .in_im  (stage_im[7]),
    .out_re (stage_re[8]),
    .out_im (stage_im[8])
  );

  pimc_fft_twiddle #(
    .STAGE       (6),
    .INPUT_DELAY (DELAY_TWIDDLE6)
  ) u_twiddle6 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[8]),
    .in_im  (stage_im[8]),
    .out_re (stage_re[9]),
    .out_im (stage_im[9])
  );

  // STAGES 7 AND 8
  pimc_fft_register_stage #(
    .SPAN        (2),
    .INPUT_DELAY (DELAY_STAGE7),
    .ROTATE      (1'b1),
    .SCALED      (1'b0)
  ) u_stage7 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[9]),
    .in_im  (stage_im[9]),
    .out_re (stage_re[10]),
    .out_im (stage_im[10])
  );

  pimc_fft_register_stage #(
    .SPAN        (1),
    .INPUT_DELAY (DELAY_STAGE8),
    .ROTATE      (1'b0),
    .SCALED      (1'b1)
  ) u_stage8 (
    .clk    (clk),
    .rst    (rst),
    .en     (en),
    .in_re  (stage_re[10]),
    .in_im  (stage_im[10]),
    .out_re (stage_re[11]),
    .out_im (stage_im[11])
  );

  // OUTPUT
  assign out_re = stage_re[11];
  assign out_im = stage_im[11];

endmodule
