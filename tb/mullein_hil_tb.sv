// ============================================================================
// mullein_hil_tb.sv
// Self-checking top-level testbench of the solver tile
// ============================================================================

module mullein_hil_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mullein_model_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int LANES = mullein_pkg::DEFAULT_LANES;
  localparam int K           = (24 + LANES - 1) / LANES;
  localparam int STEP_PERIOD = 24 * K + 12;
  localparam int STEP_BOUND  = 24 * K + 17;
  localparam logic [7:0] BANK_PASS_ALL = 8'((1 << LANES) - 1);

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0004;
  localparam logic [15:0] REG_POWER         = 16'h0008;
  localparam logic [15:0] REG_STATUS        = 16'h000C;
  localparam logic [15:0] REG_EVENTS        = 16'h0010;
  localparam logic [15:0] REG_RING          = 16'h0014;
  localparam logic [15:0] REG_TRACE_POINTER = 16'h0018;
  localparam logic [15:0] REG_MBIST_CONTROL = 16'h0020;
  localparam logic [15:0] REG_MBIST_STATUS  = 16'h0024;
  localparam logic [15:0] REG_CFG_ADDR      = 16'h0040;
  localparam logic [15:0] REG_CFG_DATA      = 16'h0044;
  localparam logic [15:0] TRACE_BASE        = 16'h4000;

  localparam logic [31:0] ID_VALUE          = 32'h4D48_4C01;
  localparam logic [31:0] RING_FIELDS       = 32'h0077_FF13;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  localparam int POWER_ISO     = 0;
  localparam int POWER_CLK_EN  = 1;
  localparam int POWER_RST     = 2;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_CORE_RESET   = 1;
  localparam int STATUS_SOLVER_RESET = 2;
  localparam int STATUS_MBIST_BUSY   = 3;
  localparam int STATUS_CONFIG_READY = 4;

  // --------------------------------------------------------------------------
  // Ports of the tile
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          aresetn = 1'b0;

  logic          hub_in_valid = 1'b0;
  logic          hub_in_ready;
  logic [127:0]  hub_in_data = '0;
  logic          hub_out_valid;
  logic          hub_out_ready = 1'b0;
  logic [143:0]  hub_out_data;

  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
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

  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;

  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;

  // Inputs reach the tile at the clk falling edge after the bench changes
  // them, so the tile never samples a value set at its own rising edge.
  logic           rst_n_pin = '0;
  logic           aresetn_pin = '0;
  logic           hub_in_valid_pin = '0;
  logic [127:0]   hub_in_data_pin = '0;
  logic           hub_out_ready_pin = '0;
  logic [15:0]    s_axi_awaddr_pin = '0;
  logic           s_axi_awvalid_pin = '0;
  logic [31:0]    s_axi_wdata_pin = '0;
  logic [3:0]     s_axi_wstrb_pin = '0;
  logic           s_axi_wvalid_pin = '0;
  logic           s_axi_bready_pin = '0;
  logic [15:0]    s_axi_araddr_pin = '0;
  logic           s_axi_arvalid_pin = '0;
  logic           s_axi_rready_pin = '0;
  logic           ring_in_valid_pin = '0;
  logic [63:0]    ring_in_data_pin = '0;
  logic           test_mode_pin = '0;
  logic           scan_en_pin = '0;
  logic [11:0]    scan_in_pin = '0;

  always @(negedge clk) begin
    rst_n_pin = rst_n;
    aresetn_pin = aresetn;
    hub_in_valid_pin = hub_in_valid;
    hub_in_data_pin = hub_in_data;
    hub_out_ready_pin = hub_out_ready;
    s_axi_awaddr_pin = s_axi_awaddr;
    s_axi_awvalid_pin = s_axi_awvalid;
    s_axi_wdata_pin = s_axi_wdata;
    s_axi_wstrb_pin = s_axi_wstrb;
    s_axi_wvalid_pin = s_axi_wvalid;
    s_axi_bready_pin = s_axi_bready;
    s_axi_araddr_pin = s_axi_araddr;
    s_axi_arvalid_pin = s_axi_arvalid;
    s_axi_rready_pin = s_axi_rready;
    ring_in_valid_pin = ring_in_valid;
    ring_in_data_pin = ring_in_data;
    test_mode_pin = test_mode;
    scan_en_pin = scan_en;
    scan_in_pin = scan_in;
  end

  mullein_hil dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n_pin),
    .aresetn       (aresetn_pin),
    .hub_in_valid  (hub_in_valid_pin),
    .hub_in_ready  (hub_in_ready),
    .hub_in_data   (hub_in_data_pin),
    .hub_out_valid (hub_out_valid),
    .hub_out_ready (hub_out_ready_pin),
    .hub_out_data  (hub_out_data),
    .s_axi_awaddr  (s_axi_awaddr_pin),
    .s_axi_awvalid (s_axi_awvalid_pin),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata_pin),
    .s_axi_wstrb   (s_axi_wstrb_pin),
    .s_axi_wvalid  (s_axi_wvalid_pin),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready_pin),
    .s_axi_araddr  (s_axi_araddr_pin),
    .s_axi_arvalid (s_axi_arvalid_pin),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready_pin),
    .ring_in_valid (ring_in_valid_pin),
    .ring_in_data  (ring_in_data_pin),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode_pin),
    .scan_en       (scan_en_pin),
    .scan_in       (scan_in_pin),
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

  // Port samples. Every port is sampled at the clk falling edge, where no
  // logic of the tile changes, and the bench's rising-edge logic reads only
  // these samples. The simulator's order of resumed tasks against the
  // design's own updates within one edge is then never relied on.
  typedef struct {
    logic          rst_n;
    logic          aresetn;
    logic          hub_in_valid;
    logic          hub_in_ready;
    logic [127:0]  hub_in_data;
    logic          hub_out_valid;
    logic          hub_out_ready;
    logic [143:0]  hub_out_data;
    logic          ring_in_valid;
    logic [63:0]   ring_in_data;
    logic          ring_out_valid;
    logic [63:0]   ring_out_data;
    logic [15:0]   s_axi_awaddr;
    logic          s_axi_awvalid;
    logic          s_axi_awready;
    logic [31:0]   s_axi_wdata;
    logic [3:0]    s_axi_wstrb;
    logic          s_axi_wvalid;
    logic          s_axi_wready;
    logic [1:0]    s_axi_bresp;
    logic          s_axi_bvalid;
    logic          s_axi_bready;
    logic [15:0]   s_axi_araddr;
    logic          s_axi_arvalid;
    logic          s_axi_arready;
    logic [31:0]   s_axi_rdata;
    logic [1:0]    s_axi_rresp;
    logic          s_axi_rvalid;
    logic          s_axi_rready;
  } port_sample_t;

  port_sample_t sampled = '{default: '0};
  longint       clk_cycle = 0;
  longint       aclk_cycle = 0;

  always @(negedge clk) begin
    clk_cycle++;
    if (!aclk)
      aclk_cycle++;
    sampled.rst_n          = rst_n;
    sampled.aresetn        = aresetn;
    sampled.hub_in_valid   = hub_in_valid;
    sampled.hub_in_ready   = hub_in_ready;
    sampled.hub_in_data    = hub_in_data;
    sampled.hub_out_valid  = hub_out_valid;
    sampled.hub_out_ready  = hub_out_ready;
    sampled.hub_out_data   = hub_out_data;
    sampled.ring_in_valid  = ring_in_valid;
    sampled.ring_in_data   = ring_in_data;
    sampled.ring_out_valid = ring_out_valid;
    sampled.ring_out_data  = ring_out_data;
    sampled.s_axi_awaddr   = s_axi_awaddr;
    sampled.s_axi_awvalid  = s_axi_awvalid;
    sampled.s_axi_awready  = s_axi_awready;
    sampled.s_axi_wdata    = s_axi_wdata;
    sampled.s_axi_wstrb    = s_axi_wstrb;
    sampled.s_axi_wvalid   = s_axi_wvalid;
    sampled.s_axi_wready   = s_axi_wready;
    sampled.s_axi_bresp    = s_axi_bresp;
    sampled.s_axi_bvalid   = s_axi_bvalid;
    sampled.s_axi_bready   = s_axi_bready;
    sampled.s_axi_araddr   = s_axi_araddr;
    sampled.s_axi_arvalid  = s_axi_arvalid;
    sampled.s_axi_arready  = s_axi_arready;
    sampled.s_axi_rdata    = s_axi_rdata;
    sampled.s_axi_rresp    = s_axi_rresp;
    sampled.s_axi_rvalid   = s_axi_rvalid;
    sampled.s_axi_rready   = s_axi_rready;
  end

  // --------------------------------------------------------------------------
  // Errors and finish
  // --------------------------------------------------------------------------

  int     error_count = 0;
  bit     checks_on = 1'b0;
  longint watchdog_cycles = 2000 * STEP_BOUND;
  string test_name = "workload";
  int    seed = 1;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %t clk %0d: %s", $realtime, clk_cycle, message);
    if (error_count == 30)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("NOTE %t clk %0d: %s", $realtime, clk_cycle, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS test=%s seed=%0d", test_name, seed);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  // Reset domain mirrors. Each synchronizer delays both edges by two clock
  // edges, so a port is in reset in the cycle before edge e when its reset
  // input was low at edge e-2, which is bit 2 of the samples at edge e.
  logic [7:0] rst_samples = '0;
  logic [7:0] aresetn_samples = '0;

  // Shifted at the falling edge, so bit 0 holds the level that the coming
  // rising edge samples.
  always @(negedge clk) begin
    rst_samples = {rst_samples[6:0], rst_n};
    if (!aclk)
      aresetn_samples = {aresetn_samples[6:0], aresetn};
  end

  function automatic bit core_in_reset();
    return !rst_samples[2];
  endfunction

  function automatic bit core_reset_recent(int cycles);
    for (int i = 2; i <= cycles + 1 && i < 8; i++)
      if (!rst_samples[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit axi_in_reset();
    return !aresetn_samples[2];
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  mullein_model      model = new(LANES);
  mullein_ring_model ring_model = new();

  // --------------------------------------------------------------------------
  // Parts of the bench
  // --------------------------------------------------------------------------

  `include "mullein_hil_tb_axi.svh"
  `include "mullein_hil_tb_stream.svh"
  `include "mullein_hil_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  bench_runs runs;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("NOTE test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    runs = new();
    runs.bench_start();

    case (test_name)
      "workload":     runs.test_workload();
      "registers":    runs.test_registers();
      "ring":         runs.test_ring();
      "backpressure": runs.test_backpressure();
      "power":        runs.test_power();
      "mbist":        runs.test_mbist();
      "reset_core":   runs.test_reset_core();
      "reset_axi":    runs.test_reset_axi();
      "reset_both":   runs.test_reset_both();
      "reset_edge":   runs.test_reset_edge();
      "trace":        runs.test_trace();
      "network":      runs.test_network();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    runs.bench_end();
    finish_bench();
  end

  // Watchdog
  initial begin
    repeat (2) @(posedge clk);
    while (clk_cycle < watchdog_cycles)
      @(posedge clk);
    report_error($sformatf("watchdog expired after %0d clk cycles", watchdog_cycles));
    finish_bench();
  end

endmodule
