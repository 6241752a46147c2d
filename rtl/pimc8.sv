// Eight-term derivative of the canceller, with a part number and revision of its own.
module pimc8 (
  input  logic clk,
  input  logic rst_n,

  // DOWNLINK REFERENCE
  input  logic [63:0] dl_tdata,
  input  logic dl_tuser,
  input  logic dl_tvalid,
  output logic dl_tready,

  // UPLINK IN
  input  logic [31:0] ul_in_tdata,
  input  logic ul_in_tvalid,
  output logic ul_in_tready,

  // UPLINK OUT
  output logic [31:0] ul_out_tdata,
  output logic ul_out_tuser,
  output logic ul_out_tvalid,

  // TEST ACCESS PORT
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  // SCAN
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  pimc #(
    .NUM_TERMS           (8),
    .PART_NUMBER         (16'h5038),
    .DERIVATIVE_REVISION (3)
  ) u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .dl_tdata      (dl_tdata),
    .dl_tuser      (dl_tuser),
    .dl_tvalid     (dl_tvalid),
    .dl_tready     (dl_tready),
    .ul_in_tdata   (ul_in_tdata),
    .ul_in_tvalid  (ul_in_tvalid),
    .ul_in_tready  (ul_in_tready),
    .ul_out_tdata  (ul_out_tdata),
    .ul_out_tuser  (ul_out_tuser),
    .ul_out_tvalid (ul_out_tvalid),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

endmodule
