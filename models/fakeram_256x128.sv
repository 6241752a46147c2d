// Simulation model of the kit's 256x128 single-port RAM, with a plain write.
module fakeram_256x128 (
  output [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] read_q;
  reg [127:0] mem [0:255];

  // A write replaces the word and returns its old contents. An unknown enable or address corrupts the whole
  // array, and a clock edge without ce_in leaves the output unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++) begin
          mem[j] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_q <= mem[addr_in];
    end else begin
      read_q <= 'x;
    end
  end

  // READ FAULT
  // The testbench can hold one read-data bit of this instance at 0 or 1, through pimc_fault_pkg.
  string path;
  int fault_seen = -1;
  reg [127:0] fault_mask = '0;
  reg [127:0] fault_level = '0;

  initial path = $sformatf("%m");

  always @(posedge clk) begin
    if (fault_seen != pimc_fault_pkg::fault_change) begin
      fault_seen = pimc_fault_pkg::fault_change;
      fault_mask = pimc_fault_pkg::fault_here(path) ? 128'(1) << pimc_fault_pkg::fault_bit : '0;
      fault_level = pimc_fault_pkg::fault_value ? fault_mask : '0;
    end
  end

  assign rd_out = (read_q & ~fault_mask) | fault_level;

endmodule
