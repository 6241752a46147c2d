// Simulation model of the kit's 64x64 two-port register file.
module fakeregfile_64x64 (
  output [63:0] rdata_out,
  input [5:0] raddr_in,
  input ren_in,
  input [63:0] wdata_in,
  input [5:0] waddr_in,
  input wen_in,
  input [63:0] wmask_in,
  input rclk,
  input wclk
);

  reg [63:0] read_q;
  reg [63:0] mem [0:63];

  // WRITE PORT
  // Bits with wmask_in high take the new data, the rest keep theirs. An unknown enable or address corrupts
  // the whole array.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int j = 0; j < 64; j++) begin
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
      read_q <= 'x;
    end else if (ren_in) begin
      read_q <= mem[raddr_in];
    end
  end

  // READ FAULT
  // The testbench can hold one read-data bit of this instance at 0 or 1, through pimc_fault_pkg.
  string path;
  int fault_seen = -1;
  reg [63:0] fault_mask = '0;
  reg [63:0] fault_level = '0;

  initial path = $sformatf("%m");

  always @(posedge rclk) begin
    if (fault_seen != pimc_fault_pkg::fault_change) begin
      fault_seen = pimc_fault_pkg::fault_change;
      fault_mask = pimc_fault_pkg::fault_here(path) ? 64'(1) << pimc_fault_pkg::fault_bit : '0;
      fault_level = pimc_fault_pkg::fault_value ? fault_mask : '0;
    end
  end

  assign rdata_out = (read_q & ~fault_mask) | fault_level;

endmodule
