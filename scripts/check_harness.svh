// ============================================================================
// check_harness.svh
// Tile instance, clocks and register port tasks
// ============================================================================

// ------------------------------------------------------------------ ports

localparam real CLK_PERIOD = 8.695;

logic         clk = 1'b0;
logic         aclk = 1'b0;
logic         rst_n = 1'b0;
logic         aresetn = 1'b0;
logic         hub_in_valid = 1'b0;
wire          hub_in_ready;
logic [127:0] hub_in_data = '0;
wire          hub_out_valid;
logic         hub_out_ready = 1'b0;
wire  [143:0] hub_out_data;
logic [15:0]  s_axi_awaddr = '0;
logic         s_axi_awvalid = 1'b0;
wire          s_axi_awready;
logic [31:0]  s_axi_wdata = '0;
logic [3:0]   s_axi_wstrb = '0;
logic         s_axi_wvalid = 1'b0;
wire          s_axi_wready;
wire  [1:0]   s_axi_bresp;
wire          s_axi_bvalid;
logic         s_axi_bready = 1'b0;
logic [15:0]  s_axi_araddr = '0;
logic         s_axi_arvalid = 1'b0;
wire          s_axi_arready;
wire  [31:0]  s_axi_rdata;
wire  [1:0]   s_axi_rresp;
wire          s_axi_rvalid;
logic         s_axi_rready = 1'b0;
logic         ring_in_valid = 1'b0;
logic [63:0]  ring_in_data = '0;
wire          ring_out_valid;
wire  [63:0]  ring_out_data;
logic         test_mode = 1'b0;
logic         scan_en = 1'b0;
logic [11:0]  scan_in = '0;
wire  [11:0]  scan_out;

mullein_hil dut (.*);

// ------------------------------------------------------------------ clocks
// aclk rises with every other clk rise, in the same statement, so no
// register sees one clock a delta cycle after the other.

bit clocks_run = 1'b1;
longint clk_cycles = 0;

initial begin
  while (clocks_run) begin
    #(CLK_PERIOD / 2) {clk, aclk} = {1'b1, ~aclk};
    clk_cycles++;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end
end

task automatic clk_wait(int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic aclk_wait(int cycles);
  repeat (cycles) @(posedge aclk);
endtask

// ------------------------------------------------------------------ results

int errors = 0;

task automatic miss(string text);
  errors++;
  if (errors <= 20) begin
    $display("%t FAIL %s", $time, text);
  end
endtask

task automatic finish_bench(string name);
  clocks_run = 1'b0;
  $display("%s: ended at %0t after %0d clk cycles", name, $time, clk_cycles);
  if (errors == 0) begin
    $display("%s: no miss", name);
    $display("SIM PASS");
  end else begin
    $display("%s: %0d misses", name, errors);
    $display("SIM FAIL");
    $error("%s failed", name);
  end
  $finish;
endtask

// ------------------------------------------------------------------ unknown outputs
// Each output is reported the first time it is unknown and only counted
// after that, so a stuck unknown does not hide the other misses.

bit unknown_seen [string];

task automatic expect_known(input string name, input logic [143:0] value, input string phase);
  if ($isunknown(value)) begin
    if (unknown_seen.exists(name)) begin
      errors++;
    end else begin
      unknown_seen[name] = 1'b1;
      miss($sformatf("%s is %0h %s", name, value, phase));
    end
  end
endtask

// With the clamps open, scan_out[8:0] show the last flop of each solver
// chain. In functional use that flop may hold data that no reset defines
// (the RTL ties the port low, the netlist does not), so only the always-on
// chains are judged then.
task automatic expect_outputs_known(input string phase, input bit solver_unclamped = 1'b0);
  expect_known("hub_in_ready", 144'(hub_in_ready), phase);
  expect_known("hub_out_valid", 144'(hub_out_valid), phase);
  expect_known("hub_out_data", 144'(hub_out_data), phase);
  expect_known("s_axi_awready", 144'(s_axi_awready), phase);
  expect_known("s_axi_wready", 144'(s_axi_wready), phase);
  expect_known("s_axi_bresp", 144'(s_axi_bresp), phase);
  expect_known("s_axi_bvalid", 144'(s_axi_bvalid), phase);
  expect_known("s_axi_arready", 144'(s_axi_arready), phase);
  expect_known("s_axi_rdata", 144'(s_axi_rdata), phase);
  expect_known("s_axi_rresp", 144'(s_axi_rresp), phase);
  expect_known("s_axi_rvalid", 144'(s_axi_rvalid), phase);
  expect_known("ring_out_valid", 144'(ring_out_valid), phase);
  expect_known("ring_out_data", 144'(ring_out_data), phase);
  if (solver_unclamped) begin
    expect_known("scan_out[11:9]", 144'(scan_out[11:9]), phase);
  end else begin
    expect_known("scan_out", 144'(scan_out), phase);
  end
endtask

// ------------------------------------------------------------------ register port

task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
  int waited = 0;
  @(posedge aclk);
  #1;
  s_axi_awaddr = address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hF;
  s_axi_wvalid = 1'b1;
  s_axi_bready = 1'b1;
  do begin
    @(posedge aclk);
    waited++;
  end while (s_axi_awready !== 1'b1 && waited < 100);
  #1;
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  while (s_axi_bvalid !== 1'b1 && waited < 200) begin
    @(posedge aclk);
    #1;
    waited++;
  end
  response = s_axi_bresp;
  @(posedge aclk);
  #1;
  s_axi_bready = 1'b0;
  if (waited >= 200) begin
    miss($sformatf("write of %h to %h got no response", data, address));
    response = 2'bxx;
  end
endtask

task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
  int waited = 0;
  @(posedge aclk);
  #1;
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  do begin
    @(posedge aclk);
    waited++;
  end while (s_axi_arready !== 1'b1 && waited < 100);
  #1;
  s_axi_arvalid = 1'b0;
  while (s_axi_rvalid !== 1'b1 && waited < 200) begin
    @(posedge aclk);
    #1;
    waited++;
  end
  data = s_axi_rdata;
  response = s_axi_rresp;
  @(posedge aclk);
  #1;
  s_axi_rready = 1'b0;
  if (waited >= 200) begin
    miss($sformatf("read of %h got no response", address));
    data = 'x;
    response = 2'bxx;
  end
endtask

task automatic write_expect_okay(input logic [15:0] address, input logic [31:0] data);
  logic [1:0] response;
  axi_write(address, data, response);
  if (response !== 2'b00) begin
    miss($sformatf("write of %h to %h answered %b", data, address, response));
  end
endtask

task automatic read_register(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] response;
  axi_read(address, data, response);
  if (response !== 2'b00) begin
    miss($sformatf("read of %h answered %b", address, response));
  end
endtask

// ------------------------------------------------------------------ register map

localparam logic [15:0] ADDRESS_ID            = 16'h0000;
localparam logic [15:0] ADDRESS_CONTROL       = 16'h0004;
localparam logic [15:0] ADDRESS_POWER         = 16'h0008;
localparam logic [15:0] ADDRESS_STATUS        = 16'h000C;
localparam logic [15:0] ADDRESS_EVENTS        = 16'h0010;
localparam logic [15:0] ADDRESS_RING          = 16'h0014;
localparam logic [15:0] ADDRESS_TRACE_POINTER = 16'h0018;
localparam logic [15:0] ADDRESS_MBIST_CONTROL = 16'h0020;
localparam logic [15:0] ADDRESS_MBIST_STATUS  = 16'h0024;
localparam logic [15:0] ADDRESS_CFG_ADDR      = 16'h0040;
localparam logic [15:0] ADDRESS_CFG_DATA      = 16'h0044;
localparam logic [15:0] ADDRESS_TRACE         = 16'h4000;

localparam logic [1:0] OKAY   = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;

task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] value,
                               input logic [1:0] expected_response = OKAY);
  logic [31:0] data;
  logic [1:0] response;
  axi_read(address, data, response);
  if (data !== value || response !== expected_response) begin
    miss($sformatf("%s reads %h (response %b), expected %h (response %b)", name, data, response, value,
                   expected_response));
  end
endtask

// ------------------------------------------------------------------ configuration

task automatic config_write(input logic [15:0] address, input logic [15:0] value);
  write_expect_okay(ADDRESS_CFG_ADDR, 32'(address));
  write_expect_okay(ADDRESS_CFG_DATA, 32'(value));
endtask

task automatic config_expect(input string name, input logic [15:0] address, input logic [15:0] value);
  write_expect_okay(ADDRESS_CFG_ADDR, 32'(address));
  expect_register(name, ADDRESS_CFG_DATA, 32'(value));
endtask

// Both resets low for the specification's minimum of 4 aclk cycles.
task automatic reset_tile();
  rst_n = 1'b0;
  aresetn = 1'b0;
  aclk_wait(4);
  #1;
  rst_n = 1'b1;
  aresetn = 1'b1;
endtask

// Power-up up to an unclamped, idle solver: clock on with the solver reset
// held for 4 aclk cycles, then reset released and clamps opened.
task automatic power_up();
  write_expect_okay(ADDRESS_POWER, 32'b101 | 32'b010);
  aclk_wait(4);
  write_expect_okay(ADDRESS_POWER, 32'b011);
  aclk_wait(4);
  write_expect_okay(ADDRESS_POWER, 32'b010);
  aclk_wait(4);
endtask

task automatic power_down();
  logic [31:0] status;
  int polls = 0;
  write_expect_okay(ADDRESS_CONTROL, 32'd0);
  do begin
    read_register(ADDRESS_STATUS, status);
    polls++;
  end while (status[0] !== 1'b1 && polls < 1000);
  if (status[0] !== 1'b1) begin
    miss("the solver never became idle");
  end
  write_expect_okay(ADDRESS_POWER, 32'b011);
  write_expect_okay(ADDRESS_POWER, 32'b001);
  write_expect_okay(ADDRESS_POWER, 32'b101);
endtask
