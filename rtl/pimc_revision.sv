// Block revision from tie cell pairs that a metal-only change can rewire.
module pimc_revision #(
  parameter int DERIVATIVE_VALUE = -1,
  parameter logic [3:0] VALUE = 4'h7
) (
  output logic [3:0] version
);

  // The six-term part's revision stays this unit's default, which the metal change flows and the revision patches
  // edit. A derivative part gives its own value instead.
  localparam logic [3:0] PART_VALUE = DERIVATIVE_VALUE < 0 ? VALUE : 4'(DERIVATIVE_VALUE);

  // Each bit has its own tie-high and tie-low cell side by side, and its net is wired to one of them. A later
  // revision moves the net to the other cell in metal and via layers only.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L (low)
    );

    assign version[bit_index] = PART_VALUE[bit_index] ? high : low;
  end

endmodule
