// ============================================================================
// mullein_hil_tb_axi.svh
// Register port master, channel drivers, mirror and checks
// ============================================================================

// ----------------------------------------------------------------------------
// Master
// ----------------------------------------------------------------------------

// An access may wait for the step in flight to drain, and one queued
// behind an indirect write waits for that write as well (aclk cycles).
localparam int ACCESS_LIMIT = 4 * STEP_BOUND;

int  axi_delay_max = 2;
bit  axi_abort = 1'b0;

longint aw_accept_cycle = -1;
longint ar_accept_cycle = -1;

function automatic int axi_delay();
  if (axi_delay_max == 0)
    return 0;
  if ($urandom_range(0, 7) == 0)
    return $urandom_range(0, axi_delay_max * 3);
  return $urandom_range(0, axi_delay_max);
endfunction

// A response of -1 means that the transfer was cut off by the bench's own
// register port reset.
task automatic axi_write_transfer(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output int response);
  int aw_delay = axi_delay();
  int w_delay = axi_delay();
  int b_delay = axi_delay();
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int waited = 0;

  response = -1;
  @(posedge aclk);
  while (!(aw_done && w_done)) begin
    if (axi_abort) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      return;
    end
    if (sampled.s_axi_awvalid && sampled.s_axi_awready) begin
      aw_done = 1'b1;
      aw_accept_cycle = aclk_cycle;
      s_axi_awvalid <= 1'b0;
    end
    if (sampled.s_axi_wvalid && sampled.s_axi_wready) begin
      w_done = 1'b1;
      s_axi_wvalid <= 1'b0;
    end
    if (!aw_done && !sampled.s_axi_awvalid) begin
      if (aw_delay == 0) begin
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1'b1;
      end
      else
        aw_delay--;
    end
    if (!w_done && !sampled.s_axi_wvalid) begin
      if (w_delay == 0) begin
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        s_axi_wvalid <= 1'b1;
      end
      else
        w_delay--;
    end
    if (!(aw_done && w_done)) begin
      @(posedge aclk);
      waited++;
      if (waited == ACCESS_LIMIT) begin
        report_error($sformatf("write to 0x%04h not accepted in %0d aclk cycles", address, ACCESS_LIMIT));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
  end

  waited = 0;
  forever begin
    if (axi_abort) begin
      s_axi_bready <= 1'b0;
      return;
    end
    if (sampled.s_axi_bvalid && sampled.s_axi_bready) begin
      response = sampled.s_axi_bresp;
      s_axi_bready <= 1'b0;
      return;
    end
    if (!sampled.s_axi_bready) begin
      if (b_delay == 0)
        s_axi_bready <= 1'b1;
      else
        b_delay--;
    end
    @(posedge aclk);
    waited++;
    if (waited == ACCESS_LIMIT) begin
      report_error($sformatf("write to 0x%04h got no response in %0d aclk cycles", address, ACCESS_LIMIT));
      s_axi_bready <= 1'b0;
      return;
    end
  end
endtask

task automatic axi_read_transfer(input logic [15:0] address, output logic [31:0] data,
                                 output int response);
  int ar_delay = axi_delay();
  int r_delay = axi_delay();
  int waited = 0;

  response = -1;
  data = '0;
  @(posedge aclk);
  forever begin
    if (axi_abort) begin
      s_axi_arvalid <= 1'b0;
      return;
    end
    if (sampled.s_axi_arvalid && sampled.s_axi_arready) begin
      ar_accept_cycle = aclk_cycle;
      s_axi_arvalid <= 1'b0;
      break;
    end
    if (!sampled.s_axi_arvalid) begin
      if (ar_delay == 0) begin
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
      end
      else
        ar_delay--;
    end
    @(posedge aclk);
    waited++;
    if (waited == ACCESS_LIMIT) begin
      report_error($sformatf("read of 0x%04h not accepted in %0d aclk cycles", address, ACCESS_LIMIT));
      s_axi_arvalid <= 1'b0;
      return;
    end
  end

  waited = 0;
  forever begin
    if (axi_abort) begin
      s_axi_rready <= 1'b0;
      return;
    end
    if (sampled.s_axi_rvalid && sampled.s_axi_rready) begin
      data = sampled.s_axi_rdata;
      response = sampled.s_axi_rresp;
      s_axi_rready <= 1'b0;
      return;
    end
    if (!sampled.s_axi_rready) begin
      if (r_delay == 0)
        s_axi_rready <= 1'b1;
      else
        r_delay--;
    end
    @(posedge aclk);
    waited++;
    if (waited == ACCESS_LIMIT) begin
      report_error($sformatf("read of 0x%04h got no data in %0d aclk cycles", address, ACCESS_LIMIT));
      s_axi_rready <= 1'b0;
      return;
    end
  end
endtask

// ----------------------------------------------------------------------------
// Channel drivers
// ----------------------------------------------------------------------------

// The simulator expands a task at every call, so the handshakes live in one
// driver process a channel and callers only queue a request and wait.
typedef struct {
  logic [15:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
} axi_request_t;

axi_request_t write_requests[$];
axi_request_t read_requests[$];
longint       write_tickets = 0;
longint       writes_finished = 0;
longint       read_tickets = 0;
longint       reads_finished = 0;
int           write_responses[longint];
int           read_responses[longint];
logic [31:0]  read_data[longint];

initial begin : write_driver
  axi_request_t request;
  int response;

  forever begin
    wait (write_requests.size() > 0);
    request = write_requests.pop_front();
    axi_write_transfer(request.address, request.data, request.strobe, response);
    if (response == RESP_OKAY)
      axi_write_applied(request.address, request.data);
    write_responses[writes_finished] = response;
    writes_finished++;
  end
end

initial begin : read_driver
  axi_request_t request;
  int response;
  logic [31:0] data;

  forever begin
    wait (read_requests.size() > 0);
    request = read_requests.pop_front();
    axi_read_transfer(request.address, data, response);
    read_responses[reads_finished] = response;
    read_data[reads_finished] = data;
    reads_finished++;
  end
end

task automatic axi_write_full(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output int response);
  longint ticket = write_tickets;

  write_tickets++;
  write_requests.push_back('{address, data, strobe});
  wait (writes_finished > ticket);
  response = write_responses[ticket];
  write_responses.delete(ticket);
endtask

task automatic axi_read_full(input logic [15:0] address, output logic [31:0] data,
                             output int response);
  longint ticket = read_tickets;

  read_tickets++;
  read_requests.push_back('{address, 32'h0, 4'h0});
  wait (reads_finished > ticket);
  response = read_responses[ticket];
  data = read_data[ticket];
  read_responses.delete(ticket);
  read_data.delete(ticket);
endtask

// ----------------------------------------------------------------------------
// Register mirror
// ----------------------------------------------------------------------------

logic [31:0] control_mirror = 32'h0;
logic [31:0] power_mirror   = 32'h5;
logic [31:0] ring_mirror    = 32'h0010_0000;
logic [15:0] cfg_addr_mirror = 16'h0;
bit          run_permitted_mirror = 1'b0;
longint      run_permitted_cycle = 0;
bit          permission_changing = 1'b0;

function automatic bit hub_permitted_by_registers();
  return control_mirror[0] && !power_mirror[POWER_ISO] && power_mirror[POWER_CLK_EN]
         && !power_mirror[POWER_RST];
endfunction

// Mirror a write that was answered OKAY. The model follows the register
// port, so configuration and ring settings are applied here.
function automatic void axi_write_applied(logic [15:0] address, logic [31:0] data);
  bit run_was = control_mirror[0];

  case (address)
    REG_CONTROL: begin
      control_mirror = data & 32'h3;
      if (!run_was && data[0])
        solver_run_rose();
    end
    REG_POWER: begin
      if (!power_mirror[POWER_RST] && data[POWER_RST])
        solver_reset_applied();
      power_mirror = data & 32'h7;
    end
    REG_RING: begin
      ring_mirror = data & RING_FIELDS;
      ring_configure();
    end
    REG_CFG_ADDR:
      cfg_addr_mirror = data[15:0];
    REG_CFG_DATA:
      model.cfg_write(cfg_addr_mirror, data[15:0]);
    default: ;
  endcase
  run_permitted_mirror = hub_permitted_by_registers();
  run_permitted_cycle = clk_cycle;
endfunction

function automatic void axi_reset_applied();
  control_mirror = 32'h0;
  if (!power_mirror[POWER_RST])
    solver_reset_applied();
  power_mirror = 32'h5;
  ring_mirror = 32'h0010_0000;
  ring_change_cycle = clk_cycle;
  cfg_addr_mirror = 16'h0;
  ring_configure();
  run_permitted_mirror = 1'b0;
  run_permitted_cycle = clk_cycle;
endfunction

int axi_writes = 0;
int axi_reads = 0;

// ----------------------------------------------------------------------------
// Protocol checks
// ----------------------------------------------------------------------------

logic [15:0] aw_held_address = '0;
logic [31:0] w_held_data = '0;
logic [15:0] ar_held_address = '0;
logic        aw_was_waiting = 1'b0;
logic        w_was_waiting = 1'b0;
logic        ar_was_waiting = 1'b0;
logic        b_was_waiting = 1'b0;
logic        r_was_waiting = 1'b0;
logic [1:0]  b_held_response = '0;
logic [31:0] r_held_data = '0;
logic [1:0]  r_held_response = '0;
int          writes_open = 0;
int          reads_open = 0;

always @(posedge aclk) begin
  if (!checks_on) begin
    b_was_waiting <= 1'b0;
    r_was_waiting <= 1'b0;
    aw_was_waiting <= 1'b0;
    w_was_waiting <= 1'b0;
    ar_was_waiting <= 1'b0;
  end
  else if (axi_in_reset()) begin
    if (sampled.s_axi_awready || sampled.s_axi_wready || sampled.s_axi_bvalid || sampled.s_axi_arready || sampled.s_axi_rvalid)
      report_error("register port drives a ready or valid while its logic is in reset");
    writes_open = 0;
    reads_open = 0;
    b_was_waiting <= 1'b0;
    r_was_waiting <= 1'b0;
  end
  else begin
    // Slave side
    if (b_was_waiting && (!sampled.s_axi_bvalid || sampled.s_axi_bresp !== b_held_response))
      report_error("bvalid dropped or bresp changed before bready");
    if (r_was_waiting && (!sampled.s_axi_rvalid || sampled.s_axi_rdata !== r_held_data || sampled.s_axi_rresp !== r_held_response))
      report_error("rvalid dropped or read data changed before rready");
    if ((sampled.s_axi_awvalid && sampled.s_axi_awready) != (sampled.s_axi_wvalid && sampled.s_axi_wready))
      report_error("write address and write data not accepted together");
    if (sampled.s_axi_awvalid && sampled.s_axi_awready && sampled.s_axi_wvalid && sampled.s_axi_wready)
      writes_open++;
    if (sampled.s_axi_bvalid && sampled.s_axi_bready) begin
      if (writes_open == 0)
        report_error("write response without a write");
      else
        writes_open--;
    end
    if (sampled.s_axi_arvalid && sampled.s_axi_arready)
      reads_open++;
    if (sampled.s_axi_rvalid && sampled.s_axi_rready) begin
      if (reads_open == 0)
        report_error("read data without a read");
      else
        reads_open--;
    end
    if (writes_open > 1 || reads_open > 1)
      report_error("more than one write or one read outstanding");
    b_was_waiting <= sampled.s_axi_bvalid && !sampled.s_axi_bready;
    r_was_waiting <= sampled.s_axi_rvalid && !sampled.s_axi_rready;
    b_held_response <= sampled.s_axi_bresp;
    r_held_data <= sampled.s_axi_rdata;
    r_held_response <= sampled.s_axi_rresp;
  end

  // Master side, held by the bench itself
  if (!axi_abort) begin
    if (aw_was_waiting && (!sampled.s_axi_awvalid || sampled.s_axi_awaddr !== aw_held_address))
      report_error("bench dropped awvalid or changed awaddr");
    if (w_was_waiting && (!sampled.s_axi_wvalid || sampled.s_axi_wdata !== w_held_data))
      report_error("bench dropped wvalid or changed wdata");
    if (ar_was_waiting && (!sampled.s_axi_arvalid || sampled.s_axi_araddr !== ar_held_address))
      report_error("bench dropped arvalid or changed araddr");
  end
  aw_was_waiting <= sampled.s_axi_awvalid && !sampled.s_axi_awready;
  w_was_waiting <= sampled.s_axi_wvalid && !sampled.s_axi_wready;
  ar_was_waiting <= sampled.s_axi_arvalid && !sampled.s_axi_arready;
  aw_held_address <= sampled.s_axi_awaddr;
  w_held_data <= sampled.s_axi_wdata;
  ar_held_address <= sampled.s_axi_araddr;
end
