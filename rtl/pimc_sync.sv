// Multi-flop synchroniser for levels that cross into the clk domain.
module pimc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage is the only flop that may go metastable. Layout finds it by the name sync_first_q.
  logic [WIDTH-1:0] sync_first_q;
  logic [WIDTH-1:0] sync_stage_q [1:STAGES-1];

  always_ff @(posedge clk) begin
    sync_first_q <= d;
  end

  always_ff @(posedge clk) begin
    sync_stage_q[1] <= sync_first_q;
    for (int i = 2; i < STAGES; i++) begin
      sync_stage_q[i] <= sync_stage_q[i-1];
    end
  end

  assign q = sync_stage_q[STAGES-1];

endmodule
