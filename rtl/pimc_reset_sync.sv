// Core reset from rst_n, synchronised to clk, with a test-mode bypass.
module pimc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  pimc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // The tester drives the reset directly in test mode, so scan capture sees no synchroniser. The bypass is
  // written as gates, not as a choice, because synthesis adds the consensus term of a choice, which would
  // leave rst_n a path to the core around the synchroniser even with test_mode low.
  logic bypass_rst;
  logic synced_rst;

  assign bypass_rst = test_mode & ~rst_n;
  assign synced_rst = ~test_mode & ~rst_n_sync;
  assign rst = bypass_rst | synced_rst;

endmodule
