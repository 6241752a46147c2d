// Integrated clock gate of the kit, the only place the cell is instantiated.
module pimc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
