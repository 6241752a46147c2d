// March C- controller that tests every macro in parallel through the wrapper collars.
module pimc_mbist #(
  parameter int NUM_MACROS = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic start_level,
  output logic active,
  output logic done,
  output logic hold,

  // COLLAR CONTROLS
  output logic bist_ce,
  output logic bist_we,
  output logic bist_wen,
  output logic bist_ren,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic bist_check,
  output logic bist_expect,

  // RESULTS
  input  logic [NUM_MACROS-1:0] fail,
  output logic [NUM_MACROS-1:0] fail_status
);

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic start_level_q;
  logic start;
  logic hold_q;
  logic running_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic second_op_q;
  logic element_down;
  logic op_write;
  logic address_last;
  logic op_last;
  logic run_last;

  logic op_valid_q;
  logic op_write_q;
  logic [7:0] op_address_q;
  logic op_data_q;
  logic op_final_q;
  logic check_q;
  logic expect_q;
  logic check_final_q;
  logic done_q;

  // START EDGE
  // The edge register follows the level through reset as well, so neither reset alone makes an edge and
  // a level that stayed high across a reset starts nothing.
  always_ff @(posedge clk) begin
    start_level_q <= start_level;
  end

  assign start = !rst && start_level && !start_level_q && !hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else if (start) begin
      hold_q <= 1'b1;
    end
  end

  // ELEMENT DECODE
  assign element_down = element_q >= 3'd3;
  assign op_write = (element_q == 3'd0) || second_op_q;
  assign address_last = element_down ? address_q == 8'd0 : address_q == 8'd255;
  assign op_last = (element_q == 3'd0) || (element_q == LAST_ELEMENT) || second_op_q;
  assign run_last = op_last && address_last && (element_q == LAST_ELEMENT);

  // SEQUENCE COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_op_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_op_q <= 1'b0;
    end else if (running_q) begin
      if (!op_last) begin
        second_op_q <= 1'b1;
      end else if (run_last) begin
        running_q <= 1'b0;
        second_op_q <= 1'b0;
      end else if (address_last) begin
        element_q <= element_q + 3'd1;
        address_q <= element_q >= 3'd2 ? 8'd255 : 8'd0;
        second_op_q <= 1'b0;
      end else begin
        address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
        second_op_q <= 1'b0;
      end
    end
  end

  // OPERATION REGISTERS
  // Background of a write is element_q[0]; a read expects the complement one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      op_write_q <= 1'b0;
      op_address_q <= 8'd0;
      op_data_q <= 1'b0;
      op_final_q <= 1'b0;
    end else begin
      op_valid_q <= running_q;
      op_write_q <= running_q && op_write;
      op_address_q <= address_q;
      op_data_q <= element_q[0];
      op_final_q <= running_q && run_last;
    end
  end

  assign bist_ce = op_valid_q;
  assign bist_we = op_write_q;
  assign bist_wen = op_write_q;
  assign bist_ren = op_valid_q && !op_write_q;
  assign bist_addr = op_address_q;
  assign bist_data = op_data_q;

  // READ CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
      check_final_q <= 1'b0;
    end else begin
      check_q <= op_valid_q && !op_write_q;
      expect_q <= !op_data_q;
      check_final_q <= op_final_q;
    end
  end

  assign bist_check = check_q;
  assign bist_expect = expect_q;

  // RESULT
  // Done rises at the edge that takes the last comparison into the wrappers' fail flags, so the flags are
  // stable whenever done is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else if (check_final_q) begin
      done_q <= 1'b1;
    end
  end

  // The collars stay on the BIST side through the last comparison cycle, so no functional access can
  // disturb the read data that is being checked.
  assign active = op_valid_q || check_q;
  assign done = done_q;
  assign hold = hold_q;
  assign fail_status = fail;

endmodule
