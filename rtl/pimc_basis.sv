// Basis generator: the rotated intermodulation products of each downlink sample, on one complex multiplier.
module pimc_basis #(
  parameter int NUM_TERMS = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  // DOWNLINK SAMPLES
  input  logic sample_valid,
  input  logic signed [15:0] x0_re,
  input  logic signed [15:0] x0_im,
  input  logic signed [15:0] x1_re,
  input  logic signed [15:0] x1_im,
  input  logic [31:0] sample_index,
  input  logic [NUM_TERMS*24-1:0] nco_freq,

  // BASIS WINDOW WRITE
  output logic wr_valid,
  output logic [7:0] wr_addr,
  output logic [NUM_TERMS/2*128-1:0] wr_data,
  input  logic wr_ready,
  output logic block_done
);

  import pimc_tables_pkg::QUARTER_SINE;

  localparam int BLOCK_DONE_DELAY = 48;                 // G_BASIS, cycles from acceptance of a block's last sample
  localparam int ROTATION_START = (NUM_TERMS > 6) ? 14 : 12;
  localparam int LAST_STEP = ROTATION_START + NUM_TERMS - 1;

  // OPERAND CODES
  localparam logic [3:0] A_X0 = 4'd0;
  localparam logic [3:0] A_X1 = 4'd1;
  localparam logic [3:0] A_A2 = 4'd2;
  localparam logic [3:0] A_B2 = 4'd3;
  localparam logic [3:0] A_A3 = 4'd4;
  localparam logic [3:0] A_B3 = 4'd5;
  localparam logic [3:0] A_P0 = 4'd8;                   // A_P0 + k selects p_k

  localparam logic [2:0] B_X0 = 3'd0;
  localparam logic [2:0] B_X1 = 3'd1;
  localparam logic [2:0] B_A2 = 3'd2;
  localparam logic [2:0] B_B2 = 3'd3;
  localparam logic [2:0] B_MA = 3'd4;
  localparam logic [2:0] B_MB = 3'd5;
  localparam logic [2:0] B_ROTATION = 3'd6;

  // RESULT CODES
  localparam logic [3:0] R_A2 = 4'd0;
  localparam logic [3:0] R_B2 = 4'd1;
  localparam logic [3:0] R_A3 = 4'd2;
  localparam logic [3:0] R_B3 = 4'd3;
  localparam logic [3:0] R_MA = 4'd4;
  localparam logic [3:0] R_MB = 4'd5;
  localparam logic [3:0] R_BASIS = 4'd7;                // u_k, term in the term field
  localparam logic [3:0] R_P0 = 4'd8;                   // R_P0 + k writes p_k

  // PROGRAM COUNTER
  logic running;
  logic [4:0] step;
  logic odd_sample;
  logic [7:0] pair_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (sample_valid) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 5'(LAST_STEP);
      step <= step + 5'd1;
    end
  end

  // The downlink port holds x0 and x1 until its next acceptance, at least 32 cycles on, and the last
  // operand read of the samples is at step 7, so they are not copied here.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      odd_sample <= sample_index[0];
      pair_address <= sample_index[8:1];
    end
  end

  // PROGRAM
  // One operation a step: issue, operand a, operand b, conjugate b, result, term. A result is written three
  // steps after its issue. The schedule leaves at least four, and the rotations start once p2 and p3 are written.
  function automatic logic [15:0] operation(input int number);
    if (number >= ROTATION_START && number <= LAST_STEP) begin
      return {1'b1, A_P0 + 4'(number - ROTATION_START), B_ROTATION, 1'b0, R_BASIS, 3'(number - ROTATION_START)};
    end
    case (number)
      0: return {1'b1, A_X0, B_X0, 1'b0, R_A2, 3'd0};
      1: return {1'b1, A_X1, B_X1, 1'b0, R_B2, 3'd0};
      2: return {NUM_TERMS > 4, A_X0, B_X0, 1'b1, R_MA, 3'd0};
      3: return {NUM_TERMS > 4, A_X1, B_X1, 1'b1, R_MB, 3'd0};
      4: return {1'b1, A_A2, B_X1, 1'b1, R_P0, 3'd0};
      5: return {1'b1, A_B2, B_X0, 1'b1, R_P0 + 4'd1, 3'd0};
      6: return {1'b1, A_A2, B_X0, 1'b0, R_A3, 3'd0};
      7: return {1'b1, A_B2, B_X1, 1'b0, R_B3, 3'd0};
      8: return {NUM_TERMS > 4, A_P0, B_MA, 1'b0, R_P0 + 4'd4, 3'd0};
      9: return {NUM_TERMS > 4, A_P0 + 4'd1, B_MB, 1'b0, R_P0 + 4'd5, 3'd0};
      10: return {1'b1, A_A3, B_B2, 1'b1, R_P0 + 4'd2, 3'd0};
      11: return {1'b1, A_B3, B_A2, 1'b1, R_P0 + 4'd3, 3'd0};
      12: return {NUM_TERMS > 6, A_P0, B_MB, 1'b0, R_P0 + 4'd6, 3'd0};
      13: return {NUM_TERMS > 6, A_P0 + 4'd1, B_MA, 1'b0, R_P0 + 4'd7, 3'd0};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0][15:0] program_table();
    for (int number = 0; number < 32; number++) begin
      program_table[number] = operation(number);
    end
  endfunction

  localparam logic [31:0][15:0] PROGRAM = program_table();

  logic [15:0] current;
  logic issue;
  logic [3:0] issue_a;
  logic [2:0] issue_b;
  logic issue_conjugate;
  logic [3:0] issue_result;
  logic [2:0] issue_term;

  assign current = running ? PROGRAM[step] : '0;
  assign issue = current[15];
  assign issue_a = current[14:11];
  assign issue_b = current[10:8];
  assign issue_conjugate = current[7];
  assign issue_result = current[6:3];
  assign issue_term = current[2:0];

  logic operand_valid;
  logic [3:0] operand_a;
  logic [2:0] operand_b;
  logic operand_conjugate;
  logic [3:0] operand_result;
  logic [2:0] operand_term;
  logic multiplier_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge multiplier_clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
    operand_conjugate <= issue_conjugate;
    operand_result <= issue_result;
    operand_term <= issue_term;
  end

  // OSCILLATORS
  // Term k is looked up in the cycle its rotation is issued, and its phase advances at the same edge.
  logic [23:0] phase [NUM_TERMS];
  logic [23:0] block_frequency [NUM_TERMS];
  logic [9:0] table_index;
  logic signed [15:0] rotation_re;
  logic signed [15:0] rotation_im;

  function automatic logic signed [15:0] sine(input logic [9:0] index);
    logic [8:0] address;
    logic signed [15:0] magnitude;
    address = index[8] ? 9'd256 - 9'(index[7:0]) : 9'(index[7:0]);
    magnitude = QUARTER_SINE[address];
    return index[9] ? -magnitude : magnitude;
  endfunction

  // The block's frequencies are loaded once a block, the phases once a sample in each term's rotation step.
  logic frequency_clk;
  logic phase_en;
  logic phase_clk;

  pimc_clock_gate u_frequency_gate (
    .clk     (clk),
    .en      (sample_valid && sample_index[6:0] == 7'd0),
    .scan_en (scan_en),
    .gclk    (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      block_frequency[k] <= nco_freq[24*k +: 24];
    end
  end

  assign phase_en = rst || issue && issue_result == R_BASIS;

  pimc_clock_gate u_phase_gate (
    .clk     (clk),
    .en      (phase_en),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (rst) begin
        phase[k] <= '0;
      end else if (issue && issue_result == R_BASIS && issue_term == 3'(k)) begin
        phase[k] <= phase[k] + block_frequency[k];
      end
    end
  end

  always_comb begin
    table_index = '0;
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (issue_term == 3'(k)) begin
        table_index = phase[k][23:14];
      end
    end
  end

  always_ff @(posedge multiplier_clk) begin
    rotation_re <= sine(table_index + 10'd256);
    rotation_im <= sine(table_index);
  end

  // OPERAND SELECT
  logic signed [15:0] x0_value [2];
  logic signed [15:0] x1_value [2];
  logic signed [15:0] a2 [2];
  logic signed [15:0] b2 [2];
  logic signed [15:0] a3 [2];
  logic signed [15:0] b3 [2];
  logic signed [15:0] ma [2];
  logic signed [15:0] mb [2];
  logic signed [15:0] product [NUM_TERMS][2];
  logic signed [15:0] select_a [2];
  logic signed [15:0] select_b [2];
  logic signed [15:0] multiplier_a [2];
  logic signed [15:0] multiplier_b [2];

  assign x0_value[0] = x0_re;
  assign x0_value[1] = x0_im;
  assign x1_value[0] = x1_re;
  assign x1_value[1] = x1_im;

  always_comb begin
    case (operand_a)
      A_X0: select_a = x0_value;
      A_X1: select_a = x1_value;
      A_A2: select_a = a2;
      A_B2: select_a = b2;
      A_A3: select_a = a3;
      A_B3: select_a = b3;
      default: begin
        select_a = x0_value;
        for (int k = 0; k < NUM_TERMS; k++) begin
          if (operand_a[2:0] == 3'(k)) begin
            select_a = product[k];
          end
        end
      end
    endcase
  end

  always_comb begin
    case (operand_b)
      B_X0: select_b = x0_value;
      B_X1: select_b = x1_value;
      B_A2: select_b = a2;
      B_B2: select_b = b2;
      B_MA: select_b = ma;
      B_MB: select_b = mb;
      default: begin
        select_b[0] = rotation_re;
        select_b[1] = rotation_im;
      end
    endcase
  end

  // sat16(-v) is ~v + 1, but ~v alone at -32768.
  logic signed [15:0] conjugate_im;

  assign conjugate_im = ~select_b[1] + 16'(select_b[1] != -16'sd32768);

  always_ff @(posedge multiplier_clk) begin
    multiplier_a <= select_a;
    multiplier_b[0] <= select_b[0];
    multiplier_b[1] <= operand_conjugate ? conjugate_im : select_b[1];
  end

  // MULTIPLIER
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  pimc_basis_multiplier u_multiplier (
    .clk        (multiplier_clk),
    .a_re       (multiplier_a[0]),
    .a_im       (multiplier_a[1]),
    .b_re       (multiplier_b[0]),
    .b_im       (multiplier_b[1]),
    .product_re (result_re),
    .product_im (result_im)
  );

  // RESULT TAGS
  localparam int TAG_STAGES = 2;                       // multiplier inputs, stage 1

  logic tag_valid [TAG_STAGES];
  logic [3:0] tag_result [TAG_STAGES];
  logic [2:0] tag_term [TAG_STAGES];
  logic result_valid;
  logic [3:0] result_code;
  logic [2:0] result_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < TAG_STAGES; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= operand_valid;
      for (int s = 1; s < TAG_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge multiplier_clk) begin
    tag_result[0] <= operand_result;
    tag_term[0] <= operand_term;
    for (int s = 1; s < TAG_STAGES; s++) begin
      tag_result[s] <= tag_result[s-1];
      tag_term[s] <= tag_term[s-1];
    end
  end

  assign result_valid = tag_valid[TAG_STAGES-1];
  assign result_code = tag_result[TAG_STAGES-1];
  assign result_term = tag_term[TAG_STAGES-1];

  // MULTIPLIER AND RESULT CLOCKS
  // The operand, multiplier and tag registers run from an issue to the cycle before its result, and each
  // bank of result registers only in the cycles that load it.
  logic intermediate_clk;
  logic product_clk;
  logic even_clk;

  pimc_clock_gate u_multiplier_gate (
    .clk     (clk),
    .en      (issue || operand_valid || tag_valid[0]),
    .scan_en (scan_en),
    .gclk    (multiplier_clk)
  );

  pimc_clock_gate u_intermediate_gate (
    .clk     (clk),
    .en      (result_valid && result_code <= R_MB),
    .scan_en (scan_en),
    .gclk    (intermediate_clk)
  );

  pimc_clock_gate u_product_gate (
    .clk     (clk),
    .en      (result_valid && (result_code >= R_P0 || result_code == R_BASIS && odd_sample)),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  pimc_clock_gate u_even_gate (
    .clk     (clk),
    .en      (result_valid && result_code == R_BASIS && !odd_sample),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  // INTERMEDIATE REGISTERS
  // The gate opens only for a valid result of codes R_A2 to R_MB.
  always_ff @(posedge intermediate_clk) begin
    case (result_code)
      R_A2: a2 <= '{result_re, result_im};
      R_B2: b2 <= '{result_re, result_im};
      R_A3: a3 <= '{result_re, result_im};
      R_B3: b3 <= '{result_re, result_im};
      R_MA: ma <= '{result_re, result_im};
      R_MB: mb <= '{result_re, result_im};
    endcase
  end

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (result_valid && (result_code == R_P0 + 4'(k) || result_code == R_BASIS && result_term == 3'(k) && odd_sample)) begin
        product[k] <= '{result_re, result_im};
      end
    end
  end

  // BASIS WORDS
  // An odd sample's u_k replaces p_k, which nothing reads after its rotation, so the word is written from
  // the even bank and the product registers.
  logic [31:0] even_basis [NUM_TERMS];
  logic [31:0] odd_basis [NUM_TERMS];
  logic pair_complete;

  always_ff @(posedge even_clk) begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (result_valid && result_code == R_BASIS && result_term == 3'(k) && !odd_sample) begin
        even_basis[k] <= {result_im, result_re};
      end
    end
  end

  for (genvar k = 0; k < NUM_TERMS; k++) begin : g_odd
    assign odd_basis[k] = {product[k][1], product[k][0]};
  end

  assign pair_complete = result_valid && result_code == R_BASIS && result_term == 3'(NUM_TERMS - 1) && odd_sample;

  for (genvar m = 0; m < NUM_TERMS / 2; m++) begin : g_word
    assign wr_data[128*m +: 128] = {odd_basis[2*m+1], even_basis[2*m+1], odd_basis[2*m], even_basis[2*m]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (pair_complete) begin
      wr_valid <= 1'b1;
    end else if (wr_valid && wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      wr_addr <= pair_address;
    end
  end

  // BLOCK COMPLETE TIMER
  // Counts from the cycle after acceptance of sample 128b+127, so the pulse falls BLOCK_DONE_DELAY cycles
  // after the acceptance cycle.
  logic [5:0] done_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_timer <= '0;
      block_done <= 1'b0;
    end else begin
      if (sample_valid && sample_index[6:0] == 7'd127) begin
        done_timer <= 6'(BLOCK_DONE_DELAY - 2);
      end else if (done_timer != 6'd0) begin
        done_timer <= done_timer - 6'd1;
      end
      block_done <= done_timer == 6'd1;
    end
  end

endmodule
