// Uplink delay macro with read bit 17 stuck at 0, for the MBIST check to find.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] & ~64'h0000_0000_0002_0000;
    end
  end

endmodule
