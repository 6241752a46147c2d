// Simulation model of the kit's 64x256 single-port RAM, whose own view is a black box.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:63];

  // A write replaces the word and returns its old contents, as a read does. An unknown enable or address
  // corrupts the whole array, so a gate-level X is never hidden.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 64; j++) begin
          mem[j] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
