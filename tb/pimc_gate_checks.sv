// Clock gate assertions, bound into the units that own the gates.

// GATE AGAINST ITS LOADS
// The registers behind a gate load from DELAY to DELAY + HOLD cycles after their cause. The gate must be open in
// every such cycle and closed in every other cycle outside reset, save the spare cycles that the gate is allowed.
module pimc_gate_check #(
  parameter string GATE = "",
  parameter int DELAY = 0,
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic cause,
  input  logic spare,
  input  logic en
);

  logic armed = 1'b0;                            // set by the first reset, as nothing is judged before it
  logic [15:0] history;
  logic [16:0] recent;
  logic load;

  always_ff @(posedge clk) begin
    armed <= armed || rst;
    history <= rst ? '0 : recent[15:0];
  end

  assign recent = {history, cause};
  assign load = |recent[DELAY+HOLD:DELAY];

  FUNCTION: assert property (@(posedge clk) disable iff (!armed) load |-> en)
    else $error("%s gate closed in a cycle that loads its registers", GATE);

  POWER: assert property (@(posedge clk) disable iff (!armed || rst) en |-> load || spare)
    else $error("%s gate open in a cycle that loads none of its registers", GATE);

endmodule

// READ CAPTURES
// Each macro of the basis window and of the weight store has a capture register behind a gate of its own, which
// loads in the cycle after a read of its macro. The unit holds one such macro for each pair of terms, so the
// checks are generated from the unit's own macro count. The gate's enable is named upwards, in the generate
// block g_capture of the unit that the check is bound into.
module pimc_capture_check #(
  parameter string STORE = "",
  parameter int MACROS = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic [MACROS-1:0] ce,
  input  logic we
);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    pimc_gate_check #(.GATE(STORE), .DELAY(1)) u_check (
      .clk,
      .rst,
      .cause (ce[m] && !we),
      .spare (1'b0),
      .en    (g_capture[m].u_clock_gate.en)
    );
  end

endmodule

// WEIGHT PIPELINE
// A term bin passes nine stages behind the input and an error bin one. The gate is open in reset.
module pimc_pipeline_check (
  input  logic clk,
  input  logic rst,
  input  logic term_valid,
  input  logic error_valid,
  input  logic en
);

  logic armed = 1'b0;
  logic [9:1] term_stage;
  logic error_stage;
  logic busy;

  always_ff @(posedge clk) begin
    armed <= armed || rst;
    term_stage <= rst ? '0 : {term_stage[8:1], term_valid};
    error_stage <= !rst && error_valid;
  end

  assign busy = rst || term_valid || error_valid || |term_stage || error_stage;

  FUNCTION: assert property (@(posedge clk) disable iff (!armed) busy |-> en)
    else $error("weight pipeline gate closed with a bin in the pipeline");

  POWER: assert property (@(posedge clk) disable iff (!armed) en |-> busy)
    else $error("weight pipeline gate open with no bin in the pipeline and no reset");

endmodule

// DELAY LINE WINDOWS
// Advancing edges are counted from the slot start, so the stage of delay D holds word p of the slot at its
// input after C0 + D + p of them. A stage writes a word one edge after it arrives and reads it back SPAN - 2
// edges after that, so frame f is written and read from p = 256 f + 1 to 256 f + SPAN + 253. Outside reset the
// line's clock may run only from MARGIN steps before the frame's first word reaches the stage (256 f) to MARGIN
// steps after that last read.
module pimc_line_check #(
  parameter int NUM_TERMS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic [15:0] slots_run,
  input  logic [2:0] line_en
);

  localparam int C0 = 5;
  localparam int SPAN [3] = '{128, 64, 32};
  localparam int DELAY [3] = '{0, 129, 196};     // engine input register to the stage's input
  localparam int MARGIN = 5;                     // the sequencer's windows reach one step past four at each end

  logic armed = 1'b0;
  logic [15:0] slots_seen;
  logic [12:0] counted;
  logic [12:0] edges;

  // Advancing edges since the slot start
  assign edges = slots_run != slots_seen ? '0 : counted;

  always_ff @(posedge clk) begin
    armed <= armed || rst;
    slots_seen <= slots_run;
    if (rst) begin
      counted <= '1;                             // past every window until a slot starts
    end else if (en && edges != '1) begin
      counted <= edges + 13'd1;
    end else begin
      counted <= edges;
    end
  end

  // Term frames, the inverse pass and the error pass, whose leading zeros belong to it.
  function automatic logic in_pass(int position, int first, int last);
    for (int f = 0; f <= NUM_TERMS + 4; f++) begin
      if ((f < NUM_TERMS || f == NUM_TERMS + 2 || f == NUM_TERMS + 4)
          && position >= 256 * f + first && position <= 256 * f + last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_line
    int position;

    assign position = int'(edges) - C0 - DELAY[k];

    FUNCTION: assert property (@(posedge clk) disable iff (!armed || rst)
                               en && in_pass(position, 1, SPAN[k] + 253) |-> line_en[k])
      else $error("line %0d clock closed while its stage writes or reads a pass word (position %0d)", SPAN[k],
                  position);

    POWER: assert property (@(posedge clk) disable iff (!armed || rst)
                            line_en[k] |-> in_pass(position, -MARGIN, SPAN[k] + 253 + MARGIN))
      else $error("line %0d clock open outside its window (position %0d)", SPAN[k], position);
  end

endmodule

// CONFIGURATION
bind pimc_config pimc_gate_check #(.GATE("configuration register")) u_register_check (
  .clk,
  .rst,
  .cause (rst || write && (cfg_addr inside {ADDR_CONTROL, ADDR_STEP}
                           || cfg_addr inside {[ADDR_NCO_FREQ : ADDR_NCO_FREQ + NUM_TERMS - 1]})),
  .spare (write),
  .en    (u_register_gate.en)
);

bind pimc_config pimc_gate_check #(.GATE("block setting")) u_block_check (
  .clk,
  .rst,
  .cause (rst || sample_valid && sample_index[6:0] == 7'd0),
  .spare (1'b0),
  .en    (u_block_gate.en)
);

bind pimc_config pimc_gate_check #(.GATE("read response")) u_response_check (
  .clk,
  .rst,
  .cause (cfg_valid && !cfg_write),
  .spare (1'b0),
  .en    (u_response_gate.en)
);

// BASIS GENERATOR
// An issue loads the operand and rotation registers, then the multiplier inputs and then its first stage.
bind pimc_basis pimc_gate_check #(.GATE("basis multiplier"), .HOLD(2)) u_multiplier_check (
  .clk,
  .rst,
  .cause (issue),
  .spare (1'b0),
  .en    (u_multiplier_gate.en)
);

bind pimc_basis pimc_gate_check #(.GATE("basis intermediate")) u_intermediate_check (
  .clk,
  .rst,
  .cause (result_valid && result_code inside {R_A2, R_B2, R_A3, R_B3, R_MA, R_MB}),
  .spare (1'b0),
  .en    (u_intermediate_gate.en)
);

bind pimc_basis pimc_gate_check #(.GATE("basis product")) u_product_check (
  .clk,
  .rst,
  .cause (result_valid && (result_code inside {[R_P0 : R_P0 + NUM_TERMS - 1]}
                           || result_code == R_BASIS && odd_sample && result_term < NUM_TERMS)),
  .spare (1'b0),
  .en    (u_product_gate.en)
);

bind pimc_basis pimc_gate_check #(.GATE("basis even sample")) u_even_check (
  .clk,
  .rst,
  .cause (result_valid && result_code == R_BASIS && !odd_sample && result_term < NUM_TERMS),
  .spare (1'b0),
  .en    (u_even_gate.en)
);

bind pimc_basis pimc_gate_check #(.GATE("basis block frequency")) u_frequency_check (
  .clk,
  .rst,
  .cause (sample_valid && sample_index[6:0] == 7'd0),
  .spare (1'b0),
  .en    (u_frequency_gate.en)
);

bind pimc_basis pimc_gate_check #(.GATE("basis phase")) u_phase_check (
  .clk,
  .rst,
  .cause (rst || issue && issue_result == R_BASIS && issue_term < NUM_TERMS),
  .spare (1'b0),
  .en    (u_phase_gate.en)
);

// WEIGHT UNIT
// The unit runs on the engine clock, so its checks count engine edges.
bind pimc_weight pimc_capture_check #(.STORE("weight store capture"), .MACROS(PAIRS)) u_capture_check (
  .clk,
  .rst,
  .ce (ws_ce),
  .we (ws_we)
);

bind pimc_weight pimc_gate_check #(.GATE("spectra capture"), .DELAY(1)) u_spectra_check (
  .clk,
  .rst,
  .cause (sp_ce && !sp_we),
  .spare (1'b0),
  .en    (u_sp_capture_gate.en)
);

bind pimc_weight pimc_pipeline_check u_pipeline_check (
  .clk,
  .rst,
  .term_valid,
  .error_valid,
  .en (u_pipeline_gate.en)
);

// SEQUENCER
bind pimc_sequencer pimc_line_check #(.NUM_TERMS(NUM_TERMS)) u_line_check (
  .clk,
  .rst,
  .en,
  .slots_run,
  .line_en (line_clk_en)
);

bind pimc_sequencer pimc_capture_check #(.STORE("basis window capture"), .MACROS(PAIRS)) u_capture_check (
  .clk,
  .rst,
  .ce (bw_ce),
  .we (bw_we)
);

// CANCELLATION
// A beat is accepted one cycle after its handshake at the pins.
bind pimc_cancel pimc_gate_check #(.GATE("accepted sample"), .DELAY(1)) u_sample_check (
  .clk,
  .rst,
  .cause (ul_in_tvalid && ul_in_tready),
  .spare (1'b0),
  .en    (u_sample_gate.en)
);

// The sample side's read of the oldest word is requested one cycle before the macro access and captured in the
// cycle after it. A pass read is captured in the cycle after the sequencer's read, and the inverse output in the
// cycle that it is valid. These checks sit in the cancellation unit itself, because a check bound into the top
// would also bind into the flat netlist of the mutant runs.
bind pimc_cancel pimc_gate_check #(.GATE("uplink output capture"), .DELAY(2)) u_output_check (
  .clk,
  .rst,
  .cause (side_request && !side_write),
  .spare (1'b0),
  .en    (u_out_capture_gate.en)
);

bind pimc_cancel pimc_gate_check #(.GATE("uplink pass capture"), .DELAY(1)) u_pass_check (
  .clk,
  .rst,
  .cause (up_pipe_read),
  .spare (1'b0),
  .en    (u_pipe_capture_gate.en)
);

bind pimc_cancel pimc_gate_check #(.GATE("inverse output")) u_inverse_check (
  .clk,
  .rst,
  .cause (inverse_valid),
  .spare (1'b0),
  .en    (u_error_gate.en)
);
