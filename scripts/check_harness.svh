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

localparam logic [15:0] ADDRESS_CONTROL       = 16'h0004;
localparam logic [15:0] ADDRESS_POWER         = 16'h0008;
localparam logic [15:0] ADDRESS_STATUS        = 16'h000C;
localparam logic [15:0] ADDRESS_RING          = 16'h0014;
localparam logic [15:0] ADDRESS_MBIST_CONTROL = 16'h0020;
localparam logic [15:0] ADDRESS_MBIST_STATUS  = 16'h0024;
localparam logic [15:0] ADDRESS_TRACE         = 16'h4000;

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
