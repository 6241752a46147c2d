// Single-port macro with its MBIST collar and clock gate.
module pimc_sram_sp #(
  parameter int WORDS = 256,
  parameter int DATA_WIDTH = 128,
  parameter int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  // FUNCTIONAL PORT
  input  logic clk_en,
  input  logic ce,
  input  logic we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  output logic [DATA_WIDTH-1:0] rdata,

  // BIST PORT
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_fail
);

  logic gclk;
  logic bist_in_range;
  logic bist_read_in_range;
  logic macro_ce;
  logic macro_we;
  logic [ADDR_WIDTH-1:0] macro_addr;
  logic [DATA_WIDTH-1:0] macro_wdata;
  logic [DATA_WIDTH-1:0] macro_rdata;
  logic mismatch;

  // CLOCK GATE
  pimc_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clk_en | bist_active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ADDRESS RANGE
  // The controller walks 256 addresses on every macro. A smaller macro ignores the addresses above its size
  // instead of aliasing them onto its low words, which would fail the March test.
  if (WORDS < 256) begin : g_range
    assign bist_in_range = bist_addr < 8'(WORDS);

    always_ff @(posedge clk) begin
      bist_read_in_range <= bist_in_range;
    end
  end else begin : g_full
    assign bist_in_range = 1'b1;
    assign bist_read_in_range = 1'b1;
  end

  // COLLAR MUX
  assign macro_ce = bist_active ? bist_ce & bist_in_range : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr[ADDR_WIDTH-1:0] : addr;
  assign macro_wdata = bist_active ? {DATA_WIDTH{bist_data}} : wdata;

  // MACRO
  if (WORDS == 256 && DATA_WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .rd_out  (macro_rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (gclk),
      .ce_in   (macro_ce)
    );
  end else if (WORDS == 256 && DATA_WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (macro_rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (gclk),
      .ce_in   (macro_ce)
    );
  end else if (WORDS == 64 && DATA_WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .rd_out  (macro_rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (gclk),
      .ce_in   (macro_ce)
    );
  end

  assign rdata = macro_rdata;

  // COMPARATOR
  assign mismatch = |(macro_rdata ^ {DATA_WIDTH{bist_expect}});

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else if (bist_check && bist_read_in_range && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
