// Behavioural models of the kit's tie cells for the team's own simulations.
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
