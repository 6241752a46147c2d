module fft_line #(
  parameter int WORDS = 128,
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic clk,
  input  logic wen,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic ren,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] memory [WORDS];

  // Random contents at start, so that no result can depend on them.
  initial begin
    for (int i = 0; i < WORDS; i++) begin
      for (int b = 0; b < WIDTH; b++) begin
        memory[i][b] = 1'($urandom);
      end
    end
  end

  // Like the macro models, the read data holds while ren is low.
  always_ff @(posedge clk) begin
    if (wen) begin
      memory[waddr] <= wdata;
    end
    if (ren) begin
      rdata <= memory[raddr];
    end
  end

  always @(posedge clk) begin
    if (wen && ren && waddr == raddr) begin
      $error("line %0d: read and write of address %0d in one cycle", WORDS, waddr);
    end
  end

endmodule
