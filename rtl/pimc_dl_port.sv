// Downlink stream port: accepts sample and configuration beats and paces the samples.
module pimc_dl_port (
  input  logic clk,
  input  logic rst,
  input  logic ready_rst,                        // reset one cycle ahead of rst

  // STREAM
  input  logic [63:0] dl_tdata,
  input  logic dl_tuser,
  input  logic dl_tvalid,
  output logic dl_tready,

  // PACING
  input  logic hold,
  input  logic [15:0] term_done_count,
  input  logic rsp_pending,

  // SAMPLES
  output logic sample_valid,
  output logic signed [15:0] x0_re,
  output logic signed [15:0] x0_im,
  output logic signed [15:0] x1_re,
  output logic signed [15:0] x1_im,
  output logic [31:0] sample_index,

  // CONFIGURATION
  output logic cfg_valid,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_data
);

  localparam int SAMPLE_GAP = 31;                       // cycles without tready after a sample beat
  localparam int LEAD_BLOCKS = 2;                       // downlink blocks allowed ahead of finished slots

  logic accept;
  logic accept_sample;
  logic accept_config;

  assign accept = dl_tvalid && dl_tready;
  assign accept_sample = accept && !dl_tuser;
  assign accept_config = accept && dl_tuser;

  // BEAT REGISTER
  logic [63:0] beat;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= dl_tdata;
    end
  end

  assign x0_re = beat[15:0];
  assign x0_im = beat[31:16];
  assign x1_re = beat[47:32];
  assign x1_im = beat[63:48];
  assign cfg_write = beat[63];
  assign cfg_addr = beat[39:32];
  assign cfg_data = beat[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      sample_valid <= accept_sample;
      cfg_valid <= accept_config;
    end
  end

  // SAMPLE COUNT
  // The count steps at the end of the sample_valid cycle, so during sample_valid it is that sample's index.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= '0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 32'd1;
    end
  end

  // GAP AFTER A SAMPLE
  logic [4:0] gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
    end else if (accept_sample) begin
      gap <= 5'(SAMPLE_GAP);
    end else if (gap != 5'd0) begin
      gap <= gap - 5'd1;
    end
  end

  // LEAD LIMIT
  // T never passes the block of the next sample, and that block is at most T + 3, so two bits of each
  // give the exact difference.
  logic [1:0] lead;
  logic lead_ok;

  assign lead = sample_index[8:7] - term_done_count[1:0];
  assign lead_ok = lead <= 2'(LEAD_BLOCKS);

  // READY
  // rsp_pending is high already in the cfg_valid cycle of a read.
  always_ff @(posedge clk) begin
    if (rst || ready_rst) begin
      dl_tready <= 1'b0;
    end else begin
      dl_tready <= !hold && !rsp_pending && !accept && gap <= 5'd1 && lead_ok;
    end
  end

endmodule
