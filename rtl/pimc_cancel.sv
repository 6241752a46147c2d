// Uplink side: sample input, delay line accesses, error forming and the merged output stream.
module pimc_cancel (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,
  input  logic ready_rst,                        // reset one cycle ahead of rst
  input  logic rst_n,                            // reset pin, not synchronised
  input  logic test_mode,
  input  logic hold,

  // UPLINK STREAMS
  input  logic [31:0] ul_in_tdata,
  input  logic ul_in_tvalid,
  output logic ul_in_tready,
  output logic [31:0] ul_out_tdata,
  output logic ul_out_tuser,
  output logic ul_out_tvalid,

  // SAMPLE SIDE
  output logic ul_accepted,
  output logic side_request,
  output logic side_write,
  output logic [7:0] side_addr,

  // TRANSFORM PIPELINE
  input  logic en,
  input  logic up_pipe_read,
  input  logic up_write_load,
  input  logic inverse_valid,
  input  logic signed [22:0] out_re,
  input  logic signed [22:0] out_im,

  // UPLINK DELAY MACRO
  output logic [63:0] up_wdata,
  input  logic [63:0] up_rdata,
  output logic [31:0] up_error,

  // READ RESPONSES
  input  logic rsp_valid,
  input  logic [31:0] rsp_data,
  output logic rsp_taken
);

  localparam logic [4:0] GAP_CYCLES = 5'd30;   // ready falls for this count plus one

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } sample_t;

  // Input registers
  logic [31:0] in_data_q;
  logic in_valid_q;
  logic ready_q;
  logic ready_before_q;
  logic [4:0] gap_q;
  logic accepted;

  // Sample side
  logic [7:0] index_q;
  logic primed_q;
  logic primed;
  logic write_pending_q;
  logic [7:0] write_addr_q;
  logic [31:0] sample_q;
  logic side_read_q;
  logic side_capture_q;
  logic [31:0] out_capture_q;
  logic out_valid_q;
  logic clean;

  // Transform pipeline side
  logic pipe_capture_q;
  logic [63:0] capture_q;
  logic [63:0] hold_word_q;
  logic use_hold_q;
  logic [63:0] view;
  sample_t delayed;
  sample_t y_q;
  sample_t error;

  // Output registers
  logic [31:0] ul_out_tdata_q;
  logic ul_out_tuser_q;
  logic ul_out_tvalid_q;

  function automatic logic signed [15:0] sat16(logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sd32767;
    end else if (value < -24'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // INPUT REGISTERS
  // Data and valid meet a register straight from the pins; acceptance is decided one cycle later from the
  // registered ready.
  always_ff @(posedge clk) begin
    in_data_q <= ul_in_tdata;
    in_valid_q <= ul_in_tvalid;
  end

  always_ff @(posedge clk) begin
    if (rst || ready_rst || hold) begin
      ready_q <= 1'b0;
      gap_q <= 5'd0;
    end else if (ready_q && ul_in_tvalid) begin
      ready_q <= 1'b0;
      gap_q <= GAP_CYCLES;
    end else if (!ready_q) begin
      if (gap_q == 5'd0) begin
        ready_q <= 1'b1;
      end else begin
        gap_q <= gap_q - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_before_q <= 1'b0;
    end else begin
      ready_before_q <= ready_q;
    end
  end

  assign accepted = in_valid_q && ready_before_q;
  assign ul_in_tready = ready_q;
  assign ul_accepted = accepted;

  // SAMPLE SIDE ACCESSES
  // Sample s reads the word of sample s - 255 for output in the next cycle and writes (d, d) at s mod 256
  // in the one after.
  assign primed = primed_q || index_q == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_q <= 8'd0;
      primed_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= accepted && !hold;
      if (accepted) begin
        index_q <= index_q + 8'd1;
        primed_q <= primed;
      end
    end
  end

  // Registers loaded once a sample or once a read each have a clock gate, open in the cycles that load them.
  logic sample_clk;
  logic out_capture_clk;
  logic pipe_capture_clk;
  logic error_clk;

  pimc_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (accepted),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    write_addr_q <= index_q;
    sample_q <= in_data_q;
  end

  assign side_request = (accepted && primed && !hold) || write_pending_q;
  assign side_write = write_pending_q;
  assign side_addr = write_pending_q ? write_addr_q : index_q + 8'd1;

  // OUTPUT READ CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      side_read_q <= 1'b0;
      side_capture_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      side_read_q <= side_request && !side_write;
      side_capture_q <= side_read_q;
      out_valid_q <= side_capture_q;
    end
  end

  pimc_clock_gate u_out_capture_gate (
    .clk     (clk),
    .en      (side_capture_q),
    .scan_en (scan_en),
    .gclk    (out_capture_clk)
  );

  always_ff @(posedge out_capture_clk) begin
    out_capture_q <= up_rdata[63:32];
  end

  // PIPELINE READ CAPTURE
  // A pass read is captured in the cycle after its access, stalled or not. When that cycle is a stall, the
  // previous word is kept aside, so the pipeline still sees each word exactly two steps after its read.
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_capture_q <= 1'b0;
      use_hold_q <= 1'b0;
    end else begin
      pipe_capture_q <= up_pipe_read;
      if (en) begin
        use_hold_q <= 1'b0;
      end else if (pipe_capture_q) begin
        use_hold_q <= 1'b1;
      end
    end
  end

  pimc_clock_gate u_pipe_capture_gate (
    .clk     (clk),
    .en      (pipe_capture_q),
    .scan_en (scan_en),
    .gclk    (pipe_capture_clk)
  );

  always_ff @(posedge pipe_capture_clk) begin
    capture_q <= up_rdata;
    if (!en) begin
      hold_word_q <= capture_q;
    end
  end

  assign view = use_hold_q ? hold_word_q : capture_q;
  assign delayed = view[31:0];
  assign up_error = view[63:32];

  // ERROR FORMING
  pimc_clock_gate u_error_gate (
    .clk     (clk),
    .en      (inverse_valid),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    y_q.re <= sat16(24'(out_re));
    y_q.im <= sat16(-24'(out_im));
  end

  assign error.re = sat16(24'(delayed.re) - 24'(y_q.re));
  assign error.im = sat16(24'(delayed.im) - 24'(y_q.im));

  always_ff @(posedge clk) begin
    if (rst) begin
      up_wdata <= '0;
    end else if (side_request && side_write) begin
      up_wdata <= {sample_q, sample_q};
    end else if (up_write_load) begin
      up_wdata <= {error, delayed};
    end
  end

  // OUTPUT MERGE
  // A cleaned sample always takes the output register; a read response waits for a cycle without one.
  assign clean = out_valid_q && !hold;
  assign rsp_taken = rsp_valid && !clean;

  always_ff @(posedge clk) begin
    if (rst) begin
      ul_out_tdata_q <= 32'd0;
      ul_out_tuser_q <= 1'b0;
    end else begin
      ul_out_tdata_q <= clean ? out_capture_q : rsp_data;
      ul_out_tuser_q <= !clean && rsp_valid;
    end
  end

  // The core reset reaches the output register only at the fourth edge after rst_n falls, and AXI4-Stream wants
  // TVALID low throughout a reset, so rst_n clears the valid at once. The clear is released while rst still holds
  // the register's input low, so the release can't change its state. This flop has no scan twin and stays out of
  // the chains, as the TAP's start bit does; in test mode the tester owns the reset and the clear is off.
  logic out_clear_n;

  assign out_clear_n = rst_n || test_mode;

  always_ff @(posedge clk or negedge out_clear_n) begin
    if (!out_clear_n) begin
      ul_out_tvalid_q <= 1'b0;
    end else if (rst) begin
      ul_out_tvalid_q <= 1'b0;
    end else begin
      ul_out_tvalid_q <= clean || rsp_valid;
    end
  end

  assign ul_out_tdata = ul_out_tdata_q;
  assign ul_out_tuser = ul_out_tuser_q;
  assign ul_out_tvalid = ul_out_tvalid_q;

endmodule
