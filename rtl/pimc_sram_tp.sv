// Two-port register-file macro with its MBIST collar and clock gate.
module pimc_sram_tp #(
  parameter int WORDS = 128,
  parameter int DATA_WIDTH = 64,
  parameter int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  // FUNCTIONAL PORTS
  input  logic clk_en,
  input  logic wen,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [DATA_WIDTH-1:0] wdata,
  input  logic ren,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [DATA_WIDTH-1:0] rdata,

  // BIST PORT
  input  logic bist_active,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_fail
);

  logic gclk;
  logic bist_in_range;
  logic bist_read_in_range;
  logic macro_wen;
  logic [ADDR_WIDTH-1:0] macro_waddr;
  logic [DATA_WIDTH-1:0] macro_wdata;
  logic macro_ren;
  logic [ADDR_WIDTH-1:0] macro_raddr;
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
  // Addresses above the macro's size are ignored, not aliased onto its low words.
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
  assign macro_wen = bist_active ? bist_wen & bist_in_range : wen;
  assign macro_waddr = bist_active ? bist_addr[ADDR_WIDTH-1:0] : waddr;
  assign macro_wdata = bist_active ? {DATA_WIDTH{bist_data}} : wdata;
  assign macro_ren = bist_active ? bist_ren & bist_in_range : ren;
  assign macro_raddr = bist_active ? bist_addr[ADDR_WIDTH-1:0] : raddr;

  // MACRO
  if (WORDS == 128 && DATA_WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rdata_out (macro_rdata),
      .raddr_in  (macro_raddr),
      .ren_in    (macro_ren),
      .wdata_in  (macro_wdata),
      .waddr_in  (macro_waddr),
      .wen_in    (macro_wen),
      .wmask_in  ({DATA_WIDTH{1'b1}}),
      .rclk      (gclk),
      .wclk      (gclk)
    );
  end else if (WORDS == 64 && DATA_WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rdata_out (macro_rdata),
      .raddr_in  (macro_raddr),
      .ren_in    (macro_ren),
      .wdata_in  (macro_wdata),
      .waddr_in  (macro_waddr),
      .wen_in    (macro_wen),
      .wmask_in  ({DATA_WIDTH{1'b1}}),
      .rclk      (gclk),
      .wclk      (gclk)
    );
  end else if (WORDS == 32 && DATA_WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rdata_out (macro_rdata),
      .raddr_in  (macro_raddr),
      .ren_in    (macro_ren),
      .wdata_in  (macro_wdata),
      .waddr_in  (macro_waddr),
      .wen_in    (macro_wen),
      .wmask_in  ({DATA_WIDTH{1'b1}}),
      .rclk      (gclk),
      .wclk      (gclk)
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
