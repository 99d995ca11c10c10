// ============================================================================
// mullein_hil_fault_tb.sv
// Memory test of the tile with a faulty macro
// ============================================================================

module mullein_hil_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int LANES      = mullein_pkg::DEFAULT_LANES;
  localparam int K          = (24 + LANES - 1) / LANES;
  localparam int STEP_BOUND = 24 * K + 17;

  // March C- makes ten passes over every word of a port. Banks are tested on
  // one port and trace buffers on both.
  localparam int BANK_TEST_CYCLES  = 10 * 256;
  localparam int TRACE_TEST_CYCLES = 10 * 512 * 2;

  // Two tests of both kinds, and register traffic budgeted at 40 steps
  localparam longint WATCHDOG_CYCLES = 2 * (BANK_TEST_CYCLES + TRACE_TEST_CYCLES) + 40 * STEP_BOUND;
  localparam int     ACCESS_LIMIT    = 4 * STEP_BOUND;

  localparam logic [7:0] BANK_PASS_ALL  = 8'((1 << LANES) - 1);
  localparam logic [5:0] TRACE_PASS_ALL = 6'h3F;

  localparam logic [15:0] REG_POWER         = 16'h0008;
  localparam logic [15:0] REG_STATUS        = 16'h000C;
  localparam logic [15:0] REG_MBIST_CONTROL = 16'h0020;
  localparam logic [15:0] REG_MBIST_STATUS  = 16'h0024;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_SOLVER_RESET = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  // --------------------------------------------------------------------------
  // Ports of the tile
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          aresetn = 1'b0;

  logic          hub_in_ready;
  logic          hub_out_valid;
  logic [143:0]  hub_out_data;

  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;

  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic [11:0]   scan_out;

  mullein_hil dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .hub_in_valid  (1'b0),
    .hub_in_ready  (hub_in_ready),
    .hub_in_data   (128'h0),
    .hub_out_valid (hub_out_valid),
    .hub_out_ready (1'b1),
    .hub_out_data  (hub_out_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .ring_in_valid (1'b0),
    .ring_in_data  (64'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'h0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks come from one process, so every other clk rising edge is
  // an aclk rising edge in the same time step.
  real period_ns = 8.695;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        aclk = ~aclk;
    end
  end

  // --------------------------------------------------------------------------
  // Errors and finish
  // --------------------------------------------------------------------------

  int     error_count = 0;
  longint clk_cycle = 0;
  string  test_name = "trace";

  always @(posedge clk)
    clk_cycle++;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %t clk %0d: %s", $realtime, clk_cycle, message);
  endfunction

  task automatic finish_bench();
    error_count += memory_fault_pkg::pin_errors;
    if (error_count == 0) begin
      $display("BENCH PASS test=%s", test_name);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // The bench changes inputs and reads outputs only at clk falling edges,
  // where no register of the tile changes. A handshake is taken at the next
  // aclk rising edge when valid and ready both stand at the falling edge
  // before it.
  task automatic next_aclk();
    do
      @(negedge clk);
    while (!aclk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit taken;
    logic [1:0] response;
    int waited = 0;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      taken = s_axi_awready && s_axi_wready;
      next_aclk();
      waited++;
    end while (!taken && waited < ACCESS_LIMIT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    s_axi_bready = 1'b1;
    do begin
      taken = s_axi_bvalid;
      response = s_axi_bresp;
      next_aclk();
      waited++;
    end while (!taken && waited < ACCESS_LIMIT);
    s_axi_bready = 1'b0;

    if (!taken)
      report_error($sformatf("write to 0x%04h not answered in %0d aclk cycles", address, ACCESS_LIMIT));
    else if (response != RESP_OKAY)
      report_error($sformatf("write 0x%08h to 0x%04h answered %0d", data, address, response));
  endtask

  // Reads issued back to back take the register value every second aclk
  // edge.
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit taken;
    logic [1:0] response;
    int waited = 0;

    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      taken = s_axi_arready;
      next_aclk();
      waited++;
    end while (!taken && waited < ACCESS_LIMIT);
    s_axi_arvalid = 1'b0;

    s_axi_rready = 1'b1;
    do begin
      taken = s_axi_rvalid;
      data = s_axi_rdata;
      response = s_axi_rresp;
      next_aclk();
      waited++;
    end while (!taken && waited < ACCESS_LIMIT);
    s_axi_rready = 1'b0;

    if (!taken)
      report_error($sformatf("read of 0x%04h not answered in %0d aclk cycles", address, ACCESS_LIMIT));
    else if (response != RESP_OKAY)
      report_error($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic wait_status_bit(input int index, input bit value, input string what);
    logic [31:0] data;

    for (int i = 0; i < 20; i++) begin
      read_register(REG_STATUS, data);
      if (data[index] == value)
        return;
    end
    report_error($sformatf("STATUS bit %0d never became %0d (%s)", index, value, what));
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // Both resets for 8 aclk cycles, with the clocks running
  task automatic reset_tile();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8)
      next_aclk();
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4)
      next_aclk();
  endtask

  // Power-up order: clock on with the solver reset held, release, unclamp
  task automatic power_up();
    write_register(REG_POWER, 32'h7);
    repeat (4)
      next_aclk();
    write_register(REG_POWER, 32'h3);
    wait_status_bit(STATUS_SOLVER_RESET, 1'b0, "solver reset release");
    write_register(REG_POWER, 32'h2);
    wait_status_bit(STATUS_IDLE, 1'b1, "solver idle");
  endtask

  // Start a test and read MBIST_STATUS back to back from the given aclk
  // offset until done. Every read with done set must hold the final result,
  // which pass = done and not fail requires.
  task automatic memory_test(input logic [1:0] request, input int offset, input int cycles,
                             input logic [31:0] expected, input string what);
    logic [31:0] status = '0;
    int reads = 0;

    memory_fault_pkg::test_starts++;
    write_register(REG_MBIST_CONTROL, {30'h0, request});
    repeat (offset)
      next_aclk();
    while (reads < cycles / 4 + 16) begin
      read_register(REG_MBIST_STATUS, status);
      reads++;
      if (status[2] || status[1])
        break;
    end
    $display("NOTE %s: MBIST_STATUS 0x%08h at read %0d, expected 0x%08h", what, status, reads, expected);
    if (status[2])
      report_error($sformatf("%s refused", what));
    else if (!status[1])
      report_error($sformatf("%s not done after %0d reads", what, reads));
    else if (status !== expected)
      report_error($sformatf("%s gave MBIST_STATUS 0x%08h, expected 0x%08h", what, status, expected));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Both tests, banks first. Exactly the faulty buffer fails.
  task automatic test_trace();
    int buffer = -1;
    logic [31:0] expected = 32'h2;

    if (!$value$plusargs("buffer=%d", buffer) || buffer < 0 || buffer > 5) begin
      report_error("run trace needs +buffer=0 to 5");
      return;
    end
    expected[8 +: 8] = BANK_PASS_ALL;
    expected[21:16] = TRACE_PASS_ALL & ~(6'b1 << buffer);

    power_up();
    memory_test(2'b11, 0, BANK_TEST_CYCLES + TRACE_TEST_CYCLES, expected,
                $sformatf("memory test, buffer %0d faulty", buffer));
    $display("NOTE port order checked at %0d trace test accesses", memory_fault_pkg::port_checks);
    if (memory_fault_pkg::port_checks == 0)
      report_error("no trace test access reached the port order check");
  endtask

  // Bank test alone. The fault shows only at the last compare, so the
  // status is read from both aclk phases, each after a reset and the same
  // power-up, so that the test runs the same way twice.
  task automatic test_bank();
    int lane = -1;
    logic [31:0] expected = 32'h2;

    if (!$value$plusargs("lane=%d", lane) || lane < 0 || lane >= LANES) begin
      report_error($sformatf("run bank needs +lane=0 to %0d", LANES - 1));
      return;
    end
    expected[8 +: 8] = BANK_PASS_ALL & ~(8'b1 << lane);

    for (int offset = 0; offset < 2; offset++) begin
      if (offset > 0)
        reset_tile();
      power_up();
      memory_test(2'b01, offset, BANK_TEST_CYCLES, expected,
                  $sformatf("bank test, lane %0d faulty, read offset %0d", lane, offset));
    end
  endtask

  // A held command valid must reach exactly one wrapper. On a flattened
  // netlist, which has no wrappers, it reaches none.
  task automatic check_held_wrappers();
    int index;

    if (!$value$plusargs("unreached_lane=%d", index) && !$value$plusargs("unreached_buffer=%d", index))
      return;
    if (memory_fault_pkg::held_wrappers != 1)
      report_error($sformatf("test commands held off in %0d wrappers, expected 1",
                             memory_fault_pkg::held_wrappers));
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "trace";
    $display("NOTE test=%s period_ns=%0.3f", test_name, period_ns);

    reset_tile();
    check_held_wrappers();
    case (test_name)
      "trace": test_trace();
      "bank":  test_bank();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Watchdog
  initial begin
    wait (clk_cycle >= WATCHDOG_CYCLES);
    report_error($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
    finish_bench();
  end

endmodule
