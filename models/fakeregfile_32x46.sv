// Simulation model of the kit's 32x46 two-port register file.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input [4:0] raddr_in,
  input ren_in,
  input [45:0] wdata_in,
  input [4:0] waddr_in,
  input wen_in,
  input [45:0] wmask_in,
  input rclk,
  input wclk
);

  reg [45:0] mem [0:31];

  // WRITE PORT
  // Bits with wmask_in high take the new data, the rest keep theirs. An unknown enable or address corrupts
  // the whole array.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int j = 0; j < 32; j++) begin
        mem[j] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The output holds its word until the next read.
  always @(posedge rclk) begin
    if (^ren_in === 1'bx) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
