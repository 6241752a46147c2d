// Single-delay-feedback butterfly stage of the transform engine with its delay line in a two-port register file.
module pimc_fft_memory_stage #(
  parameter int SPAN = 128,
  parameter int LINE_WIDTH = 64,
  parameter int INPUT_DELAY = 0,
  parameter bit ROTATE = 1'b0,
  parameter int ADDR_WIDTH = $clog2(SPAN)
) (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im,

  // DELAY LINE PORTS
  output logic line_wen,
  output logic [ADDR_WIDTH-1:0] line_waddr,
  output logic [LINE_WIDTH-1:0] line_wdata,
  output logic line_ren,
  output logic [ADDR_WIDTH-1:0] line_raddr,
  input  logic [LINE_WIDTH-1:0] line_rdata
);

  logic [7:0] position;                          // frame position of the word at in_re, in_im
  logic butterfly;
  logic rotate;
  logic signed [22:0] write_re;
  logic signed [22:0] write_im;
  logic signed [22:0] stored_re;
  logic signed [22:0] stored_im;
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic signed [22:0] difference_re;
  logic signed [22:0] difference_im;
  logic signed [22:0] rotated_re;
  logic signed [22:0] rotated_im;

  // POSITION AND LINE ADDRESSES
  // The write register in front of the line and the read register behind it take one cycle each, so a word
  // written at address (position - 1) is read back at address (position + 2) SPAN - 3 advancing cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 8'(-1 - INPUT_DELAY);
      line_waddr <= ADDR_WIDTH'(-2 - INPUT_DELAY);
      line_raddr <= ADDR_WIDTH'(1 - INPUT_DELAY);
    end else if (en) begin
      position <= position + 8'd1;
      line_waddr <= line_waddr + 1'b1;
      line_raddr <= line_raddr + 1'b1;
    end
  end

  assign butterfly = position[ADDR_WIDTH];

  // The second quarter of each stored half leaves rotated by -j.
  if (ROTATE) begin : g_rotate
    assign rotate = !position[ADDR_WIDTH] && position[ADDR_WIDTH-1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // DELAY LINE
  // A read issued at an advancing edge is captured at the next one. The line holds its read data while
  // line_ren is low, so a stalled cycle issues neither a read nor a write.
  assign line_wen = en;
  assign line_ren = en;
  assign line_wdata = LINE_WIDTH'({write_im, write_re});

  always_ff @(posedge clk) begin
    if (en) begin
      stored_re <= line_rdata[22:0];
      stored_im <= line_rdata[45:23];
    end
  end

  // BUTTERFLY
  pimc_fft_butterfly #(
    .SCALED (1'b0)
  ) u_butterfly (
    .a_re          (stored_re),
    .a_im          (stored_im),
    .c_re          (in_re),
    .c_im          (in_im),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im),
    .rotated_re    (rotated_re),
    .rotated_im    (rotated_im)
  );

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (en) begin
      write_re <= butterfly ? difference_re : in_re;
      write_im <= butterfly ? difference_im : in_im;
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
        out_re <= stored_re;
        out_im <= stored_im;
      end
    end
  end

endmodule
