// Configuration registers, stream-ordered block settings and read responses.
module pimc_config #(
  parameter int NUM_TERMS = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,
  input  logic [3:0] version,

  // CONFIGURATION BEATS
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,

  // DOWNLINK SAMPLES
  input  logic sample_valid,
  input  logic [31:0] sample_index,

  // SETTINGS
  output logic [NUM_TERMS*24-1:0] nco_freq,
  input  logic [1:0] slot_block,
  output logic slot_adapt_en,
  output logic [3:0] slot_mu_m,
  output logic [4:0] slot_mu_s,

  // STATUS
  input  logic skip_pulse,
  input  logic [15:0] slots_run,
  input  logic [15:0] slots_skipped,
  input  logic [15:0] block_cycles,
  output logic peak_clear,

  // READ RESPONSE
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  input  logic rsp_taken,
  output logic rsp_pending
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VERSION = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STEP = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SLOT_COUNT = 8'h05;
  localparam logic [7:0] ADDR_BLOCK_CYCLES = 8'h06;
  localparam logic [7:0] ADDR_NCO_FREQ = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;

  logic write;
  logic read;

  assign write = cfg_valid && cfg_write;
  assign read = cfg_valid && !cfg_write;

  // REGISTERS
  logic adapt_en;
  logic [3:0] mu_m;
  logic [4:0] mu_s;
  logic skipped;
  logic [23:0] frequency [NUM_TERMS];
  logic register_clk;

  // Written registers are clocked only by a write or the reset.
  pimc_clock_gate u_register_gate (
    .clk     (clk),
    .en      (rst || write),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      mu_m <= '0;
      mu_s <= '0;
    end else if (write && cfg_addr == ADDR_CONTROL) begin
      adapt_en <= cfg_data[0];
    end else if (write && cfg_addr == ADDR_STEP) begin
      mu_m <= cfg_data[3:0];
      mu_s <= cfg_data[8:4];
    end
  end

  // A skip in the cycle of a clearing write leaves the bit set, so no skip goes unseen.
  always_ff @(posedge clk) begin
    if (rst) begin
      skipped <= 1'b0;
    end else if (skip_pulse) begin
      skipped <= 1'b1;
    end else if (write && cfg_addr == ADDR_STATUS && cfg_data[0]) begin
      skipped <= 1'b0;
    end
  end

  always_ff @(posedge register_clk) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (rst) begin
        frequency[k] <= '0;
      end else if (write && cfg_addr == ADDR_NCO_FREQ + 8'(k)) begin
        frequency[k] <= cfg_data[23:0];
      end
    end
  end

  for (genvar k = 0; k < NUM_TERMS; k++) begin : g_frequency
    assign nco_freq[24*k +: 24] = frequency[k];
  end

  // PEAK CLEAR
  // A write to BLOCK_CYCLES clears the peak; its data is ignored, and a read clears nothing.
  assign peak_clear = write && cfg_addr == ADDR_BLOCK_CYCLES;

  // BLOCK SETTINGS
  // The entry of block b is written when its first sample is accepted. Block b+4 can't start before slot b
  // has ended, because the downlink leads by two blocks at most.
  logic block_adapt_en [4];
  logic [3:0] block_mu_m [4];
  logic [4:0] block_mu_s [4];
  logic block_clk;

  pimc_clock_gate u_block_gate (
    .clk     (clk),
    .en      (rst || sample_valid && sample_index[6:0] == 7'd0),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        block_adapt_en[b] <= 1'b0;
        block_mu_m[b] <= '0;
        block_mu_s[b] <= '0;
      end else if (sample_valid && sample_index[6:0] == 7'd0 && sample_index[8:7] == 2'(b)) begin
        block_adapt_en[b] <= adapt_en;
        block_mu_m[b] <= mu_m;
        block_mu_s[b] <= mu_s;
      end
    end
  end

  assign slot_adapt_en = block_adapt_en[slot_block];
  assign slot_mu_m = block_mu_m[slot_block];
  assign slot_mu_s = block_mu_s[slot_block];

  // READ RESPONSE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_VERSION: read_value = {12'd0, version, 16'(NUM_TERMS)};
      ADDR_CONTROL: read_value[0] = adapt_en;
      ADDR_STEP: read_value[8:0] = {mu_s, mu_m};
      ADDR_STATUS: read_value[0] = skipped;
      ADDR_SLOT_COUNT: read_value = {slots_skipped, slots_run};
      ADDR_BLOCK_CYCLES: read_value[15:0] = block_cycles;
      default: begin
        for (int k = 0; k < NUM_TERMS; k++) begin
          if (cfg_addr == ADDR_NCO_FREQ + 8'(k)) begin
            read_value[23:0] = frequency[k];
          end
        end
      end
    endcase
  end

  logic response_clk;

  pimc_clock_gate u_response_gate (
    .clk     (clk),
    .en      (read),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= read_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (read) begin
      rsp_valid <= 1'b1;
    end else if (rsp_taken) begin
      rsp_valid <= 1'b0;
    end
  end

  assign rsp_pending = rsp_valid || read;

endmodule
