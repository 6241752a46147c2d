// Block sequencer: slot start and skip, transform passes, stalls and every functional macro address.
module pimc_sequencer #(
  parameter int NUM_TERMS = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  // HOLD AND CLEAR SWEEP
  input  logic mbist_hold,
  output logic sweep,
  output logic stream_hold,

  // STREAM PROGRESS
  input  logic ul_accepted,
  input  logic basis_done,
  output logic [15:0] term_done_count,

  // SAMPLE SIDE OF THE UPLINK DELAY
  input  logic side_request,
  input  logic side_write,
  input  logic [7:0] side_addr,

  // BASIS WINDOW
  input  logic basis_wr_valid,
  input  logic [7:0] basis_wr_addr,
  output logic basis_wr_ready,
  output logic [NUM_TERMS/2-1:0] bw_ce,
  output logic bw_we,
  output logic [7:0] bw_addr,
  input  logic [NUM_TERMS/2*128-1:0] bw_rdata,

  // WEIGHT STORE
  output logic [NUM_TERMS/2-1:0] ws_ce,
  output logic ws_we,
  output logic [7:0] ws_addr,

  // SPECTRA
  output logic sp_ce,
  output logic sp_we,
  output logic [5:0] sp_addr,
  input  logic [255:0] sp_word,

  // UPLINK DELAY
  output logic up_ce,
  output logic up_we,
  output logic [7:0] up_addr,
  output logic up_pipe_read,
  output logic up_write_load,
  input  logic [31:0] up_error,

  // ENGINE
  output logic en,
  output logic engine_rst,
  output logic engine_clk_en,
  output logic [2:0] line_clk_en,
  output logic signed [15:0] in_re,
  output logic signed [15:0] in_im,

  // OUTPUT STROBES
  output logic term_valid,
  output logic [1:0] term_lane,
  output logic [1:0] term_macro,
  output logic inverse_valid,
  output logic error_valid,
  output logic adapt,
  output logic [3:0] mu_m,
  output logic [4:0] mu_s,

  // CONFIGURATION AND MEASURES
  output logic [1:0] slot_block,
  input  logic slot_adapt_en,
  input  logic [3:0] slot_mu_m,
  input  logic [4:0] slot_mu_s,
  output logic skip_pulse,
  output logic [15:0] slots_run,
  output logic [15:0] slots_skipped,
  output logic [15:0] block_cycles,
  input  logic peak_clear
);

  import pimc_pkg::*;

  localparam int PAIRS = NUM_TERMS / 2;
  localparam int SLOT_CYCLES = slot_cycles(NUM_TERMS);
  localparam logic signed [31:0] LAG_LIMIT = lag_limit(NUM_TERMS);

  // Steps count advancing cycles from 0 in the cycle after the start. Input position t of frame f enters
  // the engine at step 256f + t + FIRST_INPUT_STEP, three steps after its store was read, and its output
  // leaves FFT_LATENCY steps later.
  localparam int OUTPUT_STEP = FIRST_INPUT_STEP + FFT_LATENCY;
  localparam int RESTART_STEP = FIRST_INPUT_STEP - 1;
  localparam int TERM_DONE_STEP = NUM_TERMS * FRAME_POINTS - 1;
  localparam int STORE_READ_LEAD = 2;           // weight and spectra read of bin p to its output step
  localparam int UPLINK_READ_LEAD = 1;          // uplink read of time t to its output step
  localparam int WEIGHT_WRITE_DELAY = 9;        // output step of bin p to the write of its pair
  localparam int SPECTRA_WRITE_DELAY = 13;      // output step of bin p to the write of its word (term pass)
  localparam int UPLINK_WRITE_DELAY = 2;        // output step of time t to the write of its error
  localparam int ERROR_WRITE_DELAY = 5;         // output step of bin p to the write of its word (error pass)
  localparam int LAST_STEP = (NUM_TERMS + 4) * FRAME_POINTS + 252 + OUTPUT_STEP + ERROR_WRITE_DELAY;

  localparam logic [3:0] FRAME_INVERSE = 4'(NUM_TERMS + 2);
  localparam logic [3:0] FRAME_ERROR = 4'(NUM_TERMS + 4);

  // Delay lines of the engine, in the order 128, 64 and 32 words: advancing edges from the engine's input register
  // to the stage's input (a butterfly stage of span h takes h + 1 edges and a twiddle multiplier two), and span.
  localparam int LINE_DELAY [3] = '{0, 129, 196};
  localparam int LINE_SPAN [3] = '{128, 64, 32};
  localparam int LINE_MARGIN = 4;

  localparam logic [1:0] PASS_FILL = 2'd0;
  localparam logic [1:0] PASS_TERM = 2'd1;
  localparam logic [1:0] PASS_INVERSE = 2'd2;
  localparam logic [1:0] PASS_ERROR = 2'd3;

  typedef struct packed {
    logic [1:0] pass;
    logic [2:0] term;
    logic [1:0] macro;
    logic [1:0] lane;
  } input_control_t;

  // Slot state
  logic sweep_q;
  logic [7:0] sweep_addr_q;
  logic sweep_write_q;
  logic running_q;
  logic busy_q;
  logic [12:0] timer_q;
  logic [11:0] step_q;
  logic en_q;
  logic [1:0] next_block_q;
  logic [1:0] block_q;
  logic signed [31:0] lag_q;
  logic signed [31:0] lag_next;
  logic uplink_ready_q;
  logic uplink_late_q;
  logic [3:0] basis_ahead_q;
  logic skipped_q;
  logic adapt_q;
  logic [3:0] mu_m_q;
  logic [4:0] mu_s_q;
  logic [15:0] term_done_q;
  logic [15:0] slots_run_q;
  logic [15:0] slots_skipped_q;
  logic [15:0] block_cycles_q;
  logic skip_pulse_q;

  // Next-cycle decode
  logic basis_ready;
  logic can_start;
  logic skip;
  logic start;
  logic advance;
  logic run_next;
  logic [11:0] step_next;
  logic continuing;
  logic [11:0] step_continued;
  logic advance_next;
  logic en_next;
  logic [12:0] step_word;
  logic [12:0] input_step;
  logic [12:0] read_step;
  logic [12:0] up_read_step;
  logic [12:0] output_step;
  logic [12:0] weight_write_step;
  logic [12:0] spectra_write_step;
  logic [12:0] uplink_write_step;
  logic [12:0] error_write_step;
  logic bw_read;
  logic [1:0] bw_read_macro;
  logic [7:0] bw_read_addr;
  logic basis_grant;
  logic ws_read;
  logic ws_write;
  logic [1:0] ws_read_macro;
  logic [1:0] ws_write_macro;
  logic [7:0] ws_read_addr;
  logic [7:0] ws_write_addr;
  logic sp_term_read;
  logic sp_inverse_read;
  logic sp_term_write;
  logic sp_error_write;
  logic up_inverse_read;
  logic up_inverse_write;
  logic up_error_read;
  logic up_want;
  logic [7:0] up_pipe_addr;
  logic [7:0] inverse_read_time;
  logic [7:0] inverse_write_time;
  logic [7:0] inverse_time;
  input_control_t control_next;

  // Engine input
  input_control_t control_q [0:2];
  logic [PAIRS-1:0] bw_pending_q;
  logic [127:0] bw_capture_q [PAIRS];
  logic [31:0] term_word;
  logic [63:0] spectra_bin;
  logic signed [15:0] y_im_negated;
  logic signed [15:0] in_re_q;
  logic signed [15:0] in_im_q;

  // Registered outputs
  logic [PAIRS-1:0] bw_ce_q;
  logic bw_we_q;
  logic [7:0] bw_addr_q;
  logic basis_wr_ready_q;
  logic [PAIRS-1:0] ws_ce_q;
  logic ws_we_q;
  logic [7:0] ws_addr_q;
  logic sp_ce_q;
  logic sp_we_q;
  logic [5:0] sp_addr_q;
  logic up_ce_q;
  logic up_we_q;
  logic [7:0] up_addr_q;
  logic up_pipe_read_q;
  logic engine_rst_q;
  logic engine_clk_en_q;
  logic [2:0] line_clk_en_q;
  logic [2:0] line_next;
  logic term_valid_q;
  logic [1:0] term_lane_q;
  logic [1:0] term_macro_q;
  logic inverse_valid_q;
  logic error_valid_q;

  // SLOT START AND SKIP
  // The basis generator's completion pulse counts in its own cycle, so a block is complete exactly
  // G_BASIS cycles after its last sample, as the uplink's count is U_UL cycles after its acceptance.
  assign basis_ready = basis_ahead_q != 4'd0 || basis_done;
  assign can_start = !busy_q && !running_q && !sweep_q && !mbist_hold && uplink_ready_q && basis_ready;
  assign skip = can_start && uplink_late_q;
  assign start = can_start && !skip;
  assign advance = start || skip;

  // The two comparisons of the lag are registered with it, to keep a 32-bit compare off the start decision.
  assign lag_next = lag_q + 32'(ul_accepted) - (advance ? 32'sd128 : 32'sd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_block_q <= 2'd0;
      block_q <= 2'd0;
      lag_q <= -32'sd128;
      uplink_ready_q <= 1'b0;
      uplink_late_q <= 1'b0;
      basis_ahead_q <= 4'd0;
      skipped_q <= 1'b0;
      adapt_q <= 1'b0;
      mu_m_q <= 4'd0;
      mu_s_q <= 5'd0;
      slots_run_q <= 16'd0;
      slots_skipped_q <= 16'd0;
      skip_pulse_q <= 1'b0;
    end else begin
      lag_q <= lag_next;
      uplink_ready_q <= lag_next >= 0;
      uplink_late_q <= lag_next > LAG_LIMIT;
      basis_ahead_q <= basis_ahead_q + 4'(basis_done) - 4'(advance);
      skip_pulse_q <= skip;
      if (advance) begin
        next_block_q <= next_block_q + 2'd1;
        skipped_q <= skip;
      end
      if (start) begin
        block_q <= next_block_q;
        adapt_q <= slot_adapt_en && !skipped_q;
        mu_m_q <= slot_mu_m;
        mu_s_q <= slot_mu_s;
        slots_run_q <= slots_run_q + 16'd1;
      end
      if (skip) begin
        slots_skipped_q <= slots_skipped_q + 16'd1;
      end
    end
  end

  // SLOT WINDOW
  // The window runs for SLOT_CYCLES real cycles from the start, stalls included; the next slot may start in
  // the cycle where it closes.
  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      busy_q <= 1'b0;
      timer_q <= 13'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      timer_q <= 13'd1;
    end else if (busy_q) begin
      timer_q <= timer_q + 13'd1;
      if (timer_q == 13'(SLOT_CYCLES - 1)) begin
        busy_q <= 1'b0;
      end
    end
  end

  // STEP COUNTER
  // Step 0 makes no access, so the decode below follows the running slot alone and the start decision
  // stays off its paths.
  assign continuing = running_q && !(en_q && step_q == 12'(LAST_STEP));
  assign step_continued = en_q ? step_q + 12'd1 : step_q;
  assign run_next = start || continuing;
  assign step_next = start ? 12'd0 : step_continued;

  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      running_q <= 1'b0;
      step_q <= 12'd0;
      en_q <= 1'b0;
    end else begin
      running_q <= run_next;
      step_q <= step_next;
      en_q <= en_next;
    end
  end

  // TERM PASSES DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      term_done_q <= 16'd0;
    end else if (skip || (running_q && en_q && step_q == 12'(TERM_DONE_STEP))) begin
      term_done_q <= term_done_q + 16'd1;
    end
  end

  // BLOCK CYCLES
  // A clearing write wins over a slot that ends in its cycle: that slot is not counted.
  always_ff @(posedge clk) begin
    if (rst || peak_clear) begin
      block_cycles_q <= 16'd0;
    end else if (running_q && en_q && step_q == 12'(LAST_STEP) && 16'(timer_q) > block_cycles_q) begin
      block_cycles_q <= 16'(timer_q);
    end
  end

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      sweep_addr_q <= 8'd0;
      sweep_write_q <= 1'b0;
    end else begin
      sweep_write_q <= sweep_q && !mbist_hold;
      if (mbist_hold) begin
        sweep_q <= 1'b0;
      end else if (sweep_q) begin
        sweep_addr_q <= sweep_addr_q + 8'd1;
        if (sweep_addr_q == 8'd255) begin
          sweep_q <= 1'b0;
        end
      end
    end
  end

  // STEP DECODE
  // Every access is decided one cycle ahead for the step that the next cycle will execute.
  assign step_word = {1'b0, step_continued};
  assign input_step = step_word - 13'(FIRST_INPUT_STEP - 3);
  assign read_step = step_word - 13'(OUTPUT_STEP - STORE_READ_LEAD);
  assign up_read_step = step_word - 13'(OUTPUT_STEP - UPLINK_READ_LEAD);
  assign output_step = step_word - 13'(OUTPUT_STEP);
  assign weight_write_step = output_step - 13'(WEIGHT_WRITE_DELAY);
  assign spectra_write_step = output_step - 13'(SPECTRA_WRITE_DELAY);
  assign uplink_write_step = output_step - 13'(UPLINK_WRITE_DELAY);
  assign error_write_step = output_step - 13'(ERROR_WRITE_DELAY);

  function automatic logic in_term(logic [12:0] step);
    return !step[12] && step[11:8] < 4'(NUM_TERMS);
  endfunction

  function automatic logic in_frame(logic [12:0] step, logic [3:0] frame);
    return !step[12] && step[11:8] == frame;
  endfunction

  function automatic logic in_pass(logic [12:0] step);
    return in_term(step) || in_frame(step, FRAME_INVERSE) || in_frame(step, FRAME_ERROR);
  endfunction

  // Input side
  assign bw_read = continuing && in_term(input_step) && !input_step[0];
  assign bw_read_macro = input_step[10:9];
  assign bw_read_addr = {block_q - 2'd1, 6'd0} + {1'b0, input_step[7:1]};
  assign sp_inverse_read = continuing && in_frame(input_step, FRAME_INVERSE);
  assign up_error_read = continuing && in_frame(input_step, FRAME_ERROR) && input_step[7];

  // Output side
  assign ws_read = continuing && in_term(read_step) && !read_step[0];
  assign ws_read_macro = read_step[10:9];
  assign ws_read_addr = {read_step[8], read_step[7:1]};
  assign ws_write = continuing && in_term(weight_write_step) && !weight_write_step[0];
  assign ws_write_macro = weight_write_step[10:9];
  assign ws_write_addr = {weight_write_step[8], weight_write_step[7:1]};
  assign sp_term_read = continuing && in_term(read_step) && read_step[1:0] == 2'd0;
  assign sp_term_write = continuing && in_term(spectra_write_step) && spectra_write_step[1:0] == 2'd0;
  assign sp_error_write = continuing && in_frame(error_write_step, FRAME_ERROR) && error_write_step[1:0] == 2'd0;
  assign up_inverse_read = continuing && in_frame(up_read_step, FRAME_INVERSE) && up_read_step[0];
  assign up_inverse_write = continuing && in_frame(uplink_write_step, FRAME_INVERSE) && uplink_write_step[0];

  // Output position p of the inverse pass carries time bitrev8(p); odd positions hold times 128 to 255.
  assign inverse_read_time = bitrev8(up_read_step[7:0]);
  assign inverse_write_time = bitrev8(uplink_write_step[7:0]);
  assign inverse_time = bitrev8(input_step[7:0]);

  always_comb begin
    up_want = up_inverse_read || up_inverse_write || up_error_read;
    if (up_inverse_write) begin
      up_pipe_addr = {block_q[0], inverse_write_time[6:0]};
    end else if (up_inverse_read) begin
      up_pipe_addr = {block_q[0], inverse_read_time[6:0]};
    end else begin
      up_pipe_addr = {block_q[0], input_step[6:0]};
    end
  end

  // STALL
  // The sample side owns the uplink macro in its two fixed cycles. When the passes want the macro in such a
  // cycle, the whole transform pipeline waits one cycle and retries the same step.
  assign advance_next = continuing && !(side_request && up_want);
  assign en_next = start || advance_next;

  // BASIS WINDOW PORT
  // Term passes read on even steps only, so the generator's write is granted within two cycles.
  assign basis_grant = basis_wr_valid && !basis_wr_ready_q && !(bw_read && advance_next) && !sweep_q && !mbist_hold;

  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      bw_ce_q <= '0;
      bw_we_q <= 1'b0;
      bw_addr_q <= 8'd0;
      basis_wr_ready_q <= 1'b0;
    end else begin
      basis_wr_ready_q <= basis_grant;
      if (sweep_q) begin
        bw_ce_q <= '1;
        bw_we_q <= 1'b1;
        bw_addr_q <= sweep_addr_q;
      end else if (basis_grant) begin
        bw_ce_q <= '1;
        bw_we_q <= 1'b1;
        bw_addr_q <= basis_wr_addr;
      end else if (bw_read && advance_next) begin
        bw_ce_q <= PAIRS'(1) << bw_read_macro;
        bw_we_q <= 1'b0;
        bw_addr_q <= bw_read_addr;
      end else begin
        bw_ce_q <= '0;
        bw_we_q <= 1'b0;
      end
    end
  end

  // WEIGHT STORE PORT
  // Reads come on even output steps and writes on odd ones, so the two never meet.
  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      ws_ce_q <= '0;
      ws_we_q <= 1'b0;
      ws_addr_q <= 8'd0;
    end else if (sweep_q) begin
      ws_ce_q <= '1;
      ws_we_q <= 1'b1;
      ws_addr_q <= sweep_addr_q;
    end else if (ws_write && advance_next) begin
      ws_ce_q <= PAIRS'(1) << ws_write_macro;
      ws_we_q <= 1'b1;
      ws_addr_q <= ws_write_addr;
    end else if (ws_read && advance_next) begin
      ws_ce_q <= PAIRS'(1) << ws_read_macro;
      ws_we_q <= 1'b0;
      ws_addr_q <= ws_read_addr;
    end else begin
      ws_ce_q <= '0;
      ws_we_q <= 1'b0;
    end
  end

  // SPECTRA PORT
  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      sp_ce_q <= 1'b0;
      sp_we_q <= 1'b0;
      sp_addr_q <= 6'd0;
    end else if (sweep_q) begin
      sp_ce_q <= sweep_addr_q < 8'd64;
      sp_we_q <= 1'b1;
      sp_addr_q <= sweep_addr_q[5:0];
    end else if ((sp_term_write || sp_error_write) && advance_next) begin
      sp_ce_q <= 1'b1;
      sp_we_q <= 1'b1;
      sp_addr_q <= sp_term_write ? spectra_write_step[7:2] : error_write_step[7:2];
    end else if (sp_term_read && advance_next) begin
      sp_ce_q <= 1'b1;
      sp_we_q <= 1'b0;
      sp_addr_q <= read_step[7:2];
    end else if (sp_inverse_read && advance_next) begin
      sp_ce_q <= 1'b1;
      sp_we_q <= 1'b0;
      sp_addr_q <= inverse_time[7:2];
    end else begin
      sp_ce_q <= 1'b0;
      sp_we_q <= 1'b0;
    end
  end

  // UPLINK DELAY PORT
  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      up_ce_q <= 1'b0;
      up_we_q <= 1'b0;
      up_addr_q <= 8'd0;
      up_pipe_read_q <= 1'b0;
    end else if (sweep_q) begin
      up_ce_q <= 1'b1;
      up_we_q <= 1'b1;
      up_addr_q <= sweep_addr_q;
      up_pipe_read_q <= 1'b0;
    end else if (side_request) begin
      up_ce_q <= 1'b1;
      up_we_q <= side_write;
      up_addr_q <= side_addr;
      up_pipe_read_q <= 1'b0;
    end else if (up_want) begin
      up_ce_q <= 1'b1;
      up_we_q <= up_inverse_write;
      up_addr_q <= up_pipe_addr;
      up_pipe_read_q <= !up_inverse_write;
    end else begin
      up_ce_q <= 1'b0;
      up_we_q <= 1'b0;
      up_pipe_read_q <= 1'b0;
    end
  end

  assign up_write_load = up_inverse_write && advance_next && !sweep_q && !mbist_hold;

  // ENGINE CONTROL
  // The engine restarts from position 0 in every slot, because the error pass leaves its last outputs
  // FFT_LATENCY - 256 steps into what would be the next frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_rst_q <= 1'b0;
      engine_clk_en_q <= 1'b1;
    end else begin
      engine_rst_q <= continuing && step_continued == 12'(RESTART_STEP);
      engine_clk_en_q <= run_next || sweep_q;
    end
  end

  // DELAY LINE CLOCKS
  // A line is clocked from the first word of a pass frame at its stage to the read of the last one, with a few
  // steps either side. Runs of pass frames and the gaps between them are at least 256 steps long, longer than
  // any window, so testing the window's two ends finds every word inside it. The error pass's leading zeros
  // count as pass words.
  for (genvar k = 0; k < 3; k++) begin : g_line_window
    logic [12:0] first_step;
    logic [12:0] last_step;

    assign first_step = step_word - 13'(FIRST_INPUT_STEP + LINE_DELAY[k] - LINE_MARGIN);
    assign last_step = step_word - 13'(FIRST_INPUT_STEP + LINE_DELAY[k] + LINE_SPAN[k] + LINE_MARGIN);
    assign line_next[k] = continuing && (in_pass(first_step) || in_pass(last_step));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_clk_en_q <= 3'd0;
    end else begin
      line_clk_en_q <= line_next;
    end
  end

  // OUTPUT STROBES
  always_ff @(posedge clk) begin
    if (rst || mbist_hold) begin
      term_valid_q <= 1'b0;
      term_lane_q <= 2'd0;
      term_macro_q <= 2'd0;
      inverse_valid_q <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      term_valid_q <= advance_next && in_term(output_step);
      term_lane_q <= output_step[1:0];
      term_macro_q <= output_step[10:9];
      inverse_valid_q <= advance_next && in_frame(output_step, FRAME_INVERSE) && output_step[0];
      error_valid_q <= advance_next && in_frame(output_step, FRAME_ERROR);
    end
  end

  // ENGINE INPUT
  // A word read at step s is in its capture register during step s + 2 and enters the engine's input
  // register at the end of that step.
  always_comb begin
    control_next = '0;
    control_next.term = input_step[10:8];
    control_next.macro = input_step[10:9];
    if (in_term(input_step)) begin
      control_next.pass = PASS_TERM;
      control_next.lane = {input_step[8], input_step[0]};
    end else if (in_frame(input_step, FRAME_INVERSE)) begin
      control_next.pass = PASS_INVERSE;
      control_next.lane = inverse_time[1:0];
    end else if (in_frame(input_step, FRAME_ERROR) && input_step[7]) begin
      control_next.pass = PASS_ERROR;
    end
    if (!continuing) begin
      control_next.pass = PASS_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_q[0] <= '0;
      control_q[1] <= '0;
      control_q[2] <= '0;
    end else begin
      control_q[0] <= control_next;
      if (en_q) begin
        control_q[1] <= control_q[0];
        control_q[2] <= control_q[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bw_pending_q <= '0;
    end else begin
      bw_pending_q <= bw_ce_q & {PAIRS{!bw_we_q}};
    end
  end

  // Each capture register has a clock gate of its own, open only in the cycle after a read of its macro.
  for (genvar m = 0; m < PAIRS; m++) begin : g_capture
    logic capture_clk;
    logic [127:0] capture_q;

    pimc_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (bw_pending_q[m]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= bw_rdata[128*m +: 128];
    end

    assign bw_capture_q[m] = capture_q;
  end

  always_comb begin
    term_word = '0;
    for (int m = 0; m < PAIRS; m++) begin
      if (control_q[2].macro == 2'(m)) begin
        term_word = bw_capture_q[m][32*control_q[2].lane +: 32];
      end
    end
  end
  assign spectra_bin = sp_word[64*control_q[2].lane +: 64];
  assign y_im_negated = spectra_bin[63:48] == 16'h8000 ? 16'sh7fff : -$signed(spectra_bin[63:48]);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_re_q <= 16'sd0;
      in_im_q <= 16'sd0;
    end else if (en_q) begin
      case (control_q[2].pass)
        PASS_TERM: begin
          in_re_q <= term_word[15:0];
          in_im_q <= term_word[31:16];
        end
        PASS_INVERSE: begin
          in_re_q <= spectra_bin[47:32];
          in_im_q <= y_im_negated;
        end
        PASS_ERROR: begin
          in_re_q <= up_error[15:0];
          in_im_q <= up_error[31:16];
        end
        default: begin
          in_re_q <= 16'sd0;
          in_im_q <= 16'sd0;
        end
      endcase
    end
  end

  // OUTPUTS
  assign sweep = sweep_write_q;
  assign stream_hold = sweep_q || mbist_hold;
  assign term_done_count = term_done_q;
  assign basis_wr_ready = basis_wr_ready_q;
  assign bw_ce = bw_ce_q;
  assign bw_we = bw_we_q;
  assign bw_addr = bw_addr_q;
  assign ws_ce = ws_ce_q;
  assign ws_we = ws_we_q;
  assign ws_addr = ws_addr_q;
  assign sp_ce = sp_ce_q;
  assign sp_we = sp_we_q;
  assign sp_addr = sp_addr_q;
  assign up_ce = up_ce_q;
  assign up_we = up_we_q;
  assign up_addr = up_addr_q;
  assign up_pipe_read = up_pipe_read_q;
  assign en = en_q;
  assign engine_rst = rst || engine_rst_q;
  assign engine_clk_en = engine_clk_en_q;
  assign line_clk_en = line_clk_en_q;
  assign in_re = in_re_q;
  assign in_im = in_im_q;
  assign term_valid = term_valid_q;
  assign term_lane = term_lane_q;
  assign term_macro = term_macro_q;
  assign inverse_valid = inverse_valid_q;
  assign error_valid = error_valid_q;
  assign adapt = adapt_q;
  assign mu_m = mu_m_q;
  assign mu_s = mu_s_q;
  assign slot_block = next_block_q;
  assign skip_pulse = skip_pulse_q;
  assign slots_run = slots_run_q;
  assign slots_skipped = slots_skipped_q;
  assign block_cycles = block_cycles_q;

endmodule
