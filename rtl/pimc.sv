// Frequency-domain passive-intermodulation canceller for one uplink path.
module pimc #(
  parameter int NUM_TERMS = 6,
  parameter logic [15:0] PART_NUMBER = 16'h5043,
  parameter int DERIVATIVE_REVISION = -1
) (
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

  import pimc_pkg::*;

  localparam int PAIRS = NUM_TERMS / 2;
  localparam int NUM_MACROS = macro_count(NUM_TERMS);
  localparam int FAIL_SPECTRA = 2 * PAIRS;
  localparam int FAIL_UPLINK = 2 * PAIRS + 1;
  localparam int FAIL_LINE128 = 2 * PAIRS + 2;
  localparam int FAIL_LINE64 = 2 * PAIRS + 3;
  localparam int FAIL_LINE32 = 2 * PAIRS + 4;

  logic rst;
  logic ready_rst;
  logic clk_engine;

  // Test logic
  logic mbist_start_tck;
  logic mbist_start_level;
  logic mbist_active;
  logic mbist_done;
  logic mbist_done_tck;
  logic mbist_hold;
  logic bist_ce;
  logic bist_we;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [NUM_MACROS-1:0] bist_fail;
  logic [NUM_MACROS-1:0] bist_fail_status;

  // Downlink, basis generator and configuration
  logic sample_valid;
  logic signed [15:0] x0_re;
  logic signed [15:0] x0_im;
  logic signed [15:0] x1_re;
  logic signed [15:0] x1_im;
  logic [31:0] sample_index;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [NUM_TERMS*24-1:0] nco_freq;
  logic basis_wr_valid;
  logic [7:0] basis_wr_addr;
  logic [PAIRS*128-1:0] basis_wr_data;
  logic basis_wr_ready;
  logic basis_block_done;
  logic [1:0] slot_block;
  logic slot_adapt_en;
  logic [3:0] slot_mu_m;
  logic [4:0] slot_mu_s;
  logic skip_pulse;
  logic [15:0] slots_run;
  logic [15:0] slots_skipped;
  logic [15:0] block_cycles;
  logic peak_clear;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_taken;
  logic rsp_pending;

  // Sequencer
  logic sweep;
  logic stream_hold;
  logic [15:0] term_done_count;
  logic engine_en;
  logic engine_rst;
  logic engine_clk_en;
  logic [2:0] line_clk_en;                       // engine delay lines 128, 64 and 32
  logic signed [15:0] engine_in_re;
  logic signed [15:0] engine_in_im;
  logic signed [22:0] engine_out_re;
  logic signed [22:0] engine_out_im;
  logic term_valid;
  logic [1:0] term_lane;
  logic [1:0] term_macro;
  logic inverse_valid;
  logic error_valid;
  logic adapt;
  logic [3:0] mu_m;
  logic [4:0] mu_s;

  // Uplink sample side
  logic ul_accepted;
  logic side_request;
  logic side_write;
  logic [7:0] side_addr;
  logic [31:0] uplink_error;

  // Macro ports
  logic [PAIRS-1:0] bw_ce;
  logic bw_we;
  logic [7:0] bw_addr;
  logic [PAIRS*128-1:0] bw_wdata;
  logic [PAIRS*128-1:0] bw_rdata;
  logic [PAIRS-1:0] ws_ce;
  logic ws_we;
  logic [7:0] ws_addr;
  logic [127:0] ws_wdata;
  logic [PAIRS*128-1:0] ws_rdata;
  logic sp_ce;
  logic sp_we;
  logic [5:0] sp_addr;
  logic [255:0] sp_wdata;
  logic [255:0] sp_rdata;
  logic [255:0] sp_word;
  logic up_ce;
  logic up_we;
  logic [7:0] up_addr;
  logic up_pipe_read;
  logic up_write_load;
  logic [63:0] up_wdata;
  logic [63:0] up_rdata;
  logic line128_wen;
  logic [6:0] line128_waddr;
  logic [63:0] line128_wdata;
  logic line128_ren;
  logic [6:0] line128_raddr;
  logic [63:0] line128_rdata;
  logic line64_wen;
  logic [5:0] line64_waddr;
  logic [63:0] line64_wdata;
  logic line64_ren;
  logic [5:0] line64_raddr;
  logic [63:0] line64_rdata;
  logic line32_wen;
  logic [4:0] line32_waddr;
  logic [45:0] line32_wdata;
  logic line32_ren;
  logic [4:0] line32_raddr;
  logic [45:0] line32_rdata;

  assign scan_out = '0;

  // RESET AND CLOCKS
  pimc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (ready_rst)
  );

  // The two input-ready registers take the reset one cycle before the rest of the core, so no beat is
  // accepted at an edge where the logic behind the port is already in reset.
  always_ff @(posedge clk) begin
    rst <= ready_rst;
  end

  pimc_clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_clk_en),
    .scan_en (scan_en),
    .gclk    (clk_engine)
  );

  // REVISION
  logic [3:0] version;

  pimc_revision #(
    .DERIVATIVE_VALUE (DERIVATIVE_REVISION)
  ) u_revision (
    .version (version)
  );

  // TEST ACCESS PORT AND MBIST
  pimc_tap #(
    .NUM_MACROS  (NUM_MACROS),
    .PART_NUMBER (PART_NUMBER)
  ) u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .version         (version),
    .mbist_start     (mbist_start_tck),
    .mbist_done_sync (mbist_done_tck),
    .mbist_fail      (bist_fail_status)
  );

  pimc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_mbist_start_sync (
    .clk (clk),
    .d   (mbist_start_tck),
    .q   (mbist_start_level)
  );

  pimc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_mbist_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (mbist_done_tck)
  );

  pimc_mbist #(
    .NUM_MACROS (NUM_MACROS)
  ) u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start_level (mbist_start_level),
    .active      (mbist_active),
    .done        (mbist_done),
    .hold        (mbist_hold),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .fail        (bist_fail),
    .fail_status (bist_fail_status)
  );

  // DOWNLINK, BASIS GENERATOR AND CONFIGURATION
  pimc_dl_port u_dl_port (
    .clk             (clk),
    .rst             (rst),
    .ready_rst       (ready_rst),
    .dl_tdata        (dl_tdata),
    .dl_tuser        (dl_tuser),
    .dl_tvalid       (dl_tvalid),
    .dl_tready       (dl_tready),
    .hold            (stream_hold),
    .term_done_count (term_done_count),
    .rsp_pending     (rsp_pending),
    .sample_valid    (sample_valid),
    .x0_re           (x0_re),
    .x0_im           (x0_im),
    .x1_re           (x1_re),
    .x1_im           (x1_im),
    .sample_index    (sample_index),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  pimc_basis #(
    .NUM_TERMS (NUM_TERMS)
  ) u_basis (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .sample_valid (sample_valid),
    .x0_re        (x0_re),
    .x0_im        (x0_im),
    .x1_re        (x1_re),
    .x1_im        (x1_im),
    .sample_index (sample_index),
    .nco_freq     (nco_freq),
    .wr_valid     (basis_wr_valid),
    .wr_addr      (basis_wr_addr),
    .wr_data      (basis_wr_data),
    .wr_ready     (basis_wr_ready),
    .block_done   (basis_block_done)
  );

  pimc_config #(
    .NUM_TERMS (NUM_TERMS)
  ) u_config (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .version       (version),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .nco_freq      (nco_freq),
    .slot_block    (slot_block),
    .slot_adapt_en (slot_adapt_en),
    .slot_mu_m     (slot_mu_m),
    .slot_mu_s     (slot_mu_s),
    .skip_pulse    (skip_pulse),
    .slots_run     (slots_run),
    .slots_skipped (slots_skipped),
    .block_cycles  (block_cycles),
    .peak_clear    (peak_clear),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_taken     (rsp_taken),
    .rsp_pending   (rsp_pending)
  );

  // SEQUENCER
  pimc_sequencer #(
    .NUM_TERMS (NUM_TERMS)
  ) u_sequencer (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst),
    .mbist_hold      (mbist_hold),
    .sweep           (sweep),
    .stream_hold     (stream_hold),
    .ul_accepted     (ul_accepted),
    .basis_done      (basis_block_done),
    .term_done_count (term_done_count),
    .side_request    (side_request),
    .side_write      (side_write),
    .side_addr       (side_addr),
    .basis_wr_valid  (basis_wr_valid),
    .basis_wr_addr   (basis_wr_addr),
    .basis_wr_ready  (basis_wr_ready),
    .bw_ce           (bw_ce),
    .bw_we           (bw_we),
    .bw_addr         (bw_addr),
    .bw_rdata        (bw_rdata),
    .ws_ce           (ws_ce),
    .ws_we           (ws_we),
    .ws_addr         (ws_addr),
    .sp_ce           (sp_ce),
    .sp_we           (sp_we),
    .sp_addr         (sp_addr),
    .sp_word         (sp_word),
    .up_ce           (up_ce),
    .up_we           (up_we),
    .up_addr         (up_addr),
    .up_pipe_read    (up_pipe_read),
    .up_write_load   (up_write_load),
    .up_error        (uplink_error),
    .en              (engine_en),
    .engine_rst      (engine_rst),
    .engine_clk_en   (engine_clk_en),
    .line_clk_en     (line_clk_en),
    .in_re           (engine_in_re),
    .in_im           (engine_in_im),
    .term_valid      (term_valid),
    .term_lane       (term_lane),
    .term_macro      (term_macro),
    .inverse_valid   (inverse_valid),
    .error_valid     (error_valid),
    .adapt           (adapt),
    .mu_m            (mu_m),
    .mu_s            (mu_s),
    .slot_block      (slot_block),
    .slot_adapt_en   (slot_adapt_en),
    .slot_mu_m       (slot_mu_m),
    .slot_mu_s       (slot_mu_s),
    .skip_pulse      (skip_pulse),
    .slots_run       (slots_run),
    .slots_skipped   (slots_skipped),
    .block_cycles    (block_cycles),
    .peak_clear      (peak_clear)
  );

  // TRANSFORM ENGINE AND WEIGHT UNIT
  pimc_fft u_fft (
    .clk           (clk_engine),
    .rst           (engine_rst),
    .en            (engine_en),
    .in_re         (engine_in_re),
    .in_im         (engine_in_im),
    .out_re        (engine_out_re),
    .out_im        (engine_out_im),
    .line128_wen   (line128_wen),
    .line128_waddr (line128_waddr),
    .line128_wdata (line128_wdata),
    .line128_ren   (line128_ren),
    .line128_raddr (line128_raddr),
    .line128_rdata (line128_rdata),
    .line64_wen    (line64_wen),
    .line64_waddr  (line64_waddr),
    .line64_wdata  (line64_wdata),
    .line64_ren    (line64_ren),
    .line64_raddr  (line64_raddr),
    .line64_rdata  (line64_rdata),
    .line32_wen    (line32_wen),
    .line32_waddr  (line32_waddr),
    .line32_wdata  (line32_wdata),
    .line32_ren    (line32_ren),
    .line32_raddr  (line32_raddr),
    .line32_rdata  (line32_rdata)
  );

  pimc_weight #(
    .NUM_TERMS (NUM_TERMS)
  ) u_weight (
    .clk           (clk_engine),
    .scan_en       (scan_en),
    .rst           (rst),
    .out_re        (engine_out_re),
    .out_im        (engine_out_im),
    .term_valid    (term_valid),
    .term_lane     (term_lane),
    .term_macro    (term_macro),
    .error_valid   (error_valid),
    .adapt         (adapt),
    .mu_m          (mu_m),
    .mu_s          (mu_s),
    .ws_ce         (ws_ce),
    .ws_we         (ws_we),
    .ws_rdata      (ws_rdata),
    .ws_wdata      (ws_wdata),
    .sp_ce         (sp_ce),
    .sp_we         (sp_we),
    .sp_rdata      (sp_rdata),
    .sp_wdata      (sp_wdata),
    .sp_word       (sp_word)
  );

  // UPLINK AND CANCELLATION
  pimc_cancel u_cancel (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .ready_rst     (ready_rst),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .hold          (stream_hold),
    .ul_in_tdata   (ul_in_tdata),
    .ul_in_tvalid  (ul_in_tvalid),
    .ul_in_tready  (ul_in_tready),
    .ul_out_tdata  (ul_out_tdata),
    .ul_out_tuser  (ul_out_tuser),
    .ul_out_tvalid (ul_out_tvalid),
    .ul_accepted   (ul_accepted),
    .side_request  (side_request),
    .side_write    (side_write),
    .side_addr     (side_addr),
    .en            (engine_en),
    .up_pipe_read  (up_pipe_read),
    .up_write_load (up_write_load),
    .inverse_valid (inverse_valid),
    .out_re        (engine_out_re),
    .out_im        (engine_out_im),
    .up_wdata      (up_wdata),
    .up_rdata      (up_rdata),
    .up_error      (uplink_error),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_taken     (rsp_taken)
  );

  // BASIS WINDOW
  // The generator's write data register keeps its last word, so zeros are forced while the clear sweep writes.
  assign bw_wdata = sweep ? '0 : basis_wr_data;

  for (genvar m = 0; m < PAIRS; m++) begin : g_bw
    pimc_sram_sp #(
      .WORDS      (256),
      .DATA_WIDTH (128)
    ) u_bw (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .clk_en      (bw_ce[m]),
      .ce          (bw_ce[m]),
      .we          (bw_we),
      .addr        (bw_addr),
      .wdata       (bw_wdata[128*m +: 128]),
      .rdata       (bw_rdata[128*m +: 128]),
      .bist_active (mbist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[m])
    );
  end

  // WEIGHT STORE
  for (genvar m = 0; m < PAIRS; m++) begin : g_ws
    pimc_sram_sp #(
      .WORDS      (256),
      .DATA_WIDTH (128)
    ) u_ws (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .clk_en      (ws_ce[m]),
      .ce          (ws_ce[m]),
      .we          (ws_we),
      .addr        (ws_addr),
      .wdata       (ws_wdata),
      .rdata       (ws_rdata[128*m +: 128]),
      .bist_active (mbist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[PAIRS + m])
    );
  end

  // SPECTRA AND UPLINK DELAY
  pimc_sram_sp #(
    .WORDS      (64),
    .DATA_WIDTH (256)
  ) u_spectra (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .clk_en      (sp_ce),
    .ce          (sp_ce),
    .we          (sp_we),
    .addr        (sp_addr),
    .wdata       (sp_wdata),
    .rdata       (sp_rdata),
    .bist_active (mbist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[FAIL_SPECTRA])
  );

  pimc_sram_sp #(
    .WORDS      (256),
    .DATA_WIDTH (64)
  ) u_uplink (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .clk_en      (up_ce),
    .ce          (up_ce),
    .we          (up_we),
    .addr        (up_addr),
    .wdata       (up_wdata),
    .rdata       (up_rdata),
    .bist_active (mbist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[FAIL_UPLINK])
  );

  // ENGINE DELAY LINES
  pimc_sram_tp #(
    .WORDS      (128),
    .DATA_WIDTH (64)
  ) u_line128 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .clk_en      (line_clk_en[0]),
    .wen         (line128_wen),
    .waddr       (line128_waddr),
    .wdata       (line128_wdata),
    .ren         (line128_ren),
    .raddr       (line128_raddr),
    .rdata       (line128_rdata),
    .bist_active (mbist_active),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[FAIL_LINE128])
  );

  pimc_sram_tp #(
    .WORDS      (64),
    .DATA_WIDTH (64)
  ) u_line64 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .clk_en      (line_clk_en[1]),
    .wen         (line64_wen),
    .waddr       (line64_waddr),
    .wdata       (line64_wdata),
    .ren         (line64_ren),
    .raddr       (line64_raddr),
    .rdata       (line64_rdata),
    .bist_active (mbist_active),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[FAIL_LINE64])
  );

  pimc_sram_tp #(
    .WORDS      (32),
    .DATA_WIDTH (46)
  ) u_line32 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .clk_en      (line_clk_en[2]),
    .wen         (line32_wen),
    .waddr       (line32_waddr),
    .wdata       (line32_wdata),
    .ren         (line32_ren),
    .raddr       (line32_raddr),
    .rdata       (line32_rdata),
    .bist_active (mbist_active),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[FAIL_LINE32])
  );

endmodule
