// Testbench that IDCODE and VERSION report the revision value from the one revision unit.
package pimc_revision_force_pkg;

  bit [3:0] level = 0;
  bit forced = 0;
  int units = 0;
  event change;

endpackage

// Bound into the revision unit, where it forces the unit's output on the bench's request. A flat netlist has no
// revision unit to bind into, so the bench then checks only the value as built.
module pimc_revision_force;

  initial
    pimc_revision_force_pkg::units++;

  always @(pimc_revision_force_pkg::change)
    if (pimc_revision_force_pkg::forced)
      force u_revision.version = pimc_revision_force_pkg::level;
    else
      release u_revision.version;

endmodule

bind pimc_revision pimc_revision_force u_force ();

module pimc_revision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SPECIFICATION
  // The eight-term design description defines PIMC8, which picks the derivative's top and its part.
`ifdef PIMC8
  localparam bit [3:0] REVISION = 4'h3;
  localparam bit [27:0] IDCODE_PART = 28'h503_8001;
  localparam int NUM_TERMS = 8;
`else
  localparam bit [3:0] REVISION = 4'h7;
  localparam bit [27:0] IDCODE_PART = 28'h504_3001;
  localparam int NUM_TERMS = 6;
`endif
  localparam bit [7:0] ADDR_VERSION = 8'h01;
  localparam real TCK_PERIOD = 20.0;
  localparam real TRST_NS = 40.0;
  localparam int RESET_CYCLES = 16;

  // BENCH LIMITS
  localparam int READY_LIMIT = 1000;             // rst_n release until dl_tready, the clear sweep included
  localparam int RESPONSE_LIMIT = 50;
  localparam real WATCHDOG_NS = 100000.0;

  // PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic [63:0] dl_tdata = '0;
  logic dl_tuser = 0;
  logic dl_tvalid = 0;
  logic dl_tready;
  logic [31:0] ul_in_tdata = '0;
  logic ul_in_tvalid = 0;
  logic ul_in_tready;
  logic [31:0] ul_out_tdata;
  logic ul_out_tuser;
  logic ul_out_tvalid;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic trst_n = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

`ifdef PIMC8
  pimc8 dut (
`else
  pimc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .dl_tdata(dl_tdata),
    .dl_tuser(dl_tuser),
    .dl_tvalid(dl_tvalid),
    .dl_tready(dl_tready),
    .ul_in_tdata(ul_in_tdata),
    .ul_in_tvalid(ul_in_tvalid),
    .ul_in_tready(ul_in_tready),
    .ul_out_tdata(ul_out_tdata),
    .ul_out_tuser(ul_out_tuser),
    .ul_out_tvalid(ul_out_tvalid),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // CLOCKS
  real period_ns = 0.941;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    #3.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // CONFIGURATION PORT
  task automatic read_register(input bit [7:0] address, output logic [31:0] value);
    value = 'x;
    @(negedge clk);
    dl_tdata = {1'b0, 23'b0, address, 32'b0};
    dl_tuser = 1;
    dl_tvalid = 1;
    for (int wait_count = 0; dl_tready !== 1'b1; wait_count++) begin
      if (wait_count == RESPONSE_LIMIT) begin
        fail($sformatf("read of 0x%02h not accepted", address));
        dl_tvalid = 0;
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
    dl_tvalid = 0;
    dl_tuser = 0;
    for (int wait_count = 0; wait_count < RESPONSE_LIMIT; wait_count++) begin
      if (ul_out_tvalid === 1'b1 && ul_out_tuser === 1'b1) begin
        value = ul_out_tdata;
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("no response to the read of 0x%02h", address));
  endtask

  // TEST ACCESS PORT
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle through Capture-DR, 32 shifts and Update-DR back to Run-Test/Idle. The instruction stays
  // the IDCODE that Test-Logic-Reset selects.
  task automatic read_idcode(output logic [31:0] value);
    logic out;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 0, out);
      value[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // CHECK
  task automatic check_value(bit [3:0] value, string source);
    logic [31:0] idcode;
    logic [31:0] version;
    bit [31:0] idcode_expected;
    bit [31:0] version_expected;
    idcode_expected = {value, IDCODE_PART};
    version_expected = {12'b0, value, 16'(NUM_TERMS)};
    read_idcode(idcode);
    read_register(ADDR_VERSION, version);
    $display("%s %h: IDCODE %h VERSION %h", source, value, idcode, version);
    if (idcode !== idcode_expected)
      fail($sformatf("%s %h: IDCODE reads %h, expected %h", source, value, idcode, idcode_expected));
    if (version !== version_expected)
      fail($sformatf("%s %h: VERSION reads %h, expected %h", source, value, version, version_expected));
  endtask

  task automatic force_value(bit [3:0] value);
    pimc_revision_force_pkg::level = value;
    pimc_revision_force_pkg::forced = 1;
    ->pimc_revision_force_pkg::change;
  endtask

  task automatic release_value();
    pimc_revision_force_pkg::forced = 0;
    ->pimc_revision_force_pkg::change;
  endtask

  // MAIN
  initial begin
    logic out;
    fork
      begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog at %0.0f ns", WATCHDOG_NS);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets, then the clear sweep
    #(TRST_NS);
    trst_n = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    for (int wait_count = 0; dl_tready !== 1'b1; wait_count++) begin
      if (wait_count == READY_LIMIT) begin
        fail("dl_tready still low after reset");
        break;
      end
      @(negedge clk);
    end
    tap_step(0, 0, out);

    // as built, then every value forced at the unit's output, then as built again
    check_value(REVISION, "built");
    if (pimc_revision_force_pkg::units > 1)
      fail($sformatf("%0d revision units in the design", pimc_revision_force_pkg::units));
    if (pimc_revision_force_pkg::units == 0)
      $display("NOTE no revision unit to bind into, so no value was forced");
    else begin
      for (int value = 0; value < 16; value++) begin
        force_value(4'(value));
        check_value(4'(value), "forced");
      end
      release_value();
      check_value(REVISION, "released");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
