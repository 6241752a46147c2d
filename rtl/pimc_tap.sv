// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST control and status registers.
module pimc_tap #(
  parameter int NUM_MACROS = 11,
  parameter logic [15:0] PART_NUMBER = 16'h5043
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic [3:0] version,

  // MBIST
  output logic mbist_start,
  input  logic mbist_done_sync,
  input  logic [NUM_MACROS-1:0] mbist_fail
);

  localparam logic [27:0] IDCODE_PART = {PART_NUMBER, 12'h001};     // part number, manufacturer and the fixed 1
  localparam int STATUS_WIDTH = NUM_MACROS + 2;

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic [31:0] dr_shift_q;
  logic start_q;
  logic [STATUS_WIDTH-1:0] status;
  logic tdo_next;
  logic tdo_q;

  // CONTROLLER
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end
    end
  end

  // The instruction updates on the falling edge of tck in Update-IR, as IEEE 1149.1 names it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else begin
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // UPDATE EDGE CHECK
  // The rising edge that leaves Update-IR must already see the new instruction.
  always_ff @(posedge tck) begin
    if (trst_n && state_q == UPDATE_IR) begin
      assert (ir_q == ir_shift_q);
    end
  end

  // MBIST STATUS
  // The fail bits are stable once done is seen, and read 0 before it.
  assign status = {mbist_fail & {NUM_MACROS{mbist_done_sync}}, mbist_done_sync && |mbist_fail, mbist_done_sync};

  // DATA REGISTERS
  // One shift register serves every data register. Each instruction shifts in at its own length, and
  // BYPASS and MBIST_CTRL use bit 0 alone.
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_shift_q <= {version, IDCODE_PART};
        IR_MBIST_CTRL:   dr_shift_q <= {31'd0, start_q};
        IR_MBIST_STATUS: dr_shift_q <= 32'(status);
        default:         dr_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_MBIST_STATUS: dr_shift_q[STATUS_WIDTH-1:0] <= {tdi, dr_shift_q[STATUS_WIDTH-1:1]};
        default:         dr_shift_q[0] <= tdi;
      endcase
    end
  end

  // MBIST_CTRL updates on the falling edge of tck in Update-DR. trst_n clears it at once, also with tck stopped,
  // so that no power-up or TAP reset depends on a tck edge. The clear keeps the bit out of the scan chains.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL) begin
      start_q <= dr_shift_q[0];
    end
  end

  assign mbist_start = start_q;

  // TDO
  always_comb begin
    case (state_q)
      SHIFT_IR: tdo_next = ir_shift_q[0];
      SHIFT_DR: tdo_next = dr_shift_q[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= tdo_next;
    end
  end

  assign tdo = tdo_q;

endmodule
