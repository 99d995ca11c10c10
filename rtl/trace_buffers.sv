// ============================================================================
// trace_buffers.sv
// Six probe trace buffers with shared write pointer
// ============================================================================

module trace_buffers (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Probe rows
  input  logic        trace_enable,
  input  logic        probe_valid,
  input  logic [2:0]  probe_row,
  input  logic [23:0] probe_data,
  input  logic [7:0]  probe_stamp,
  output logic [8:0]  write_pointer,

  // Register port reads
  input  logic        read_enable,
  input  logic [2:0]  read_index,
  input  logic [8:0]  read_address,
  input  logic        read_capture,
  output logic [31:0] read_data,

  // Memory test
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_port,
  input  logic        bist_clear,
  output logic [5:0]  bist_fail
);

  localparam int BUFFERS = 6;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  logic        write_valid;
  logic [2:0]  write_row;
  logic [31:0] write_word;
  logic [31:0] bypass_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_row <= '0;
    end else begin
      write_valid <= probe_valid & trace_enable;
      write_row <= probe_row;
    end
  end

  // Write data, bypass and pointer gates, also open during reset so that
  // the reset acts at clock edges as it does on a free clock
  logic data_enable;
  logic data_clk;
  logic bypass_enable;
  logic bypass_clk;
  logic pointer_enable;
  logic pointer_clk;

  assign data_enable = probe_valid | ~rst_n;
  assign bypass_enable = write_valid | ~rst_n;
  assign pointer_enable = (write_valid & (write_row == 3'd5)) | ~rst_n;

  clock_gate u_gate_data (
    .clk       (clk),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  clock_gate u_gate_bypass (
    .clk       (clk),
    .enable    (bypass_enable),
    .test_mode (test_mode),
    .gated_clk (bypass_clk)
  );

  clock_gate u_gate_pointer (
    .clk       (clk),
    .enable    (pointer_enable),
    .test_mode (test_mode),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= {probe_stamp, probe_data};
    end
  end

  always_ff @(posedge bypass_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_word <= '0;
    end else begin
      bypass_word <= write_word;
    end
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture timing
  // --------------------------------------------------------------------------

  // read_capture is an aclk level that starts at the aclk edge after the
  // macro's read and lasts two clk cycles, so read_second is high only in
  // the second of them and the capture falls on the next aclk edge.
  logic read_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_second <= 1'b0;
    end else begin
      read_second <= read_capture & ~read_second;
    end
  end

  // Port and expected bit of the test command at the macros one edge ago,
  // shared by the six wrappers
  logic issued_port;
  logic issued_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_port <= 1'b0;
      issued_data <= 1'b0;
    end else begin
      issued_port <= bist_cmd_port;
      issued_data <= bist_cmd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  logic [31:0] buffer_data [BUFFERS];

  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic write_select;
    logic read_select;
    logic capture_select;

    // Writes stop while the memory test holds the macros
    assign write_select = write_valid & (write_row == 3'(k)) & ~bist_hold;
    assign read_select = read_enable & (read_index == 3'(k));
    assign capture_select = read_second & (read_index == 3'(k));

    sram_trace u_buffer (
      .clk              (clk),
      .aclk             (aclk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .write_enable     (write_select),
      .write_address    (write_pointer),
      .write_data       (write_word),
      .read_enable      (read_select),
      .read_address     (read_address),
      .read_second      (capture_select),
      .bypass_data      (bypass_word),
      .read_data        (buffer_data[k]),
      .bist_en          (bist_en),
      .bist_cmd_valid   (bist_cmd_valid),
      .bist_cmd_write   (bist_cmd_write),
      .bist_cmd_addr    (bist_cmd_addr),
      .bist_cmd_data    (bist_cmd_data),
      .bist_cmd_port    (bist_cmd_port),
      .bist_issued_port (issued_port),
      .bist_issued_data (issued_data),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int k = 0; k < BUFFERS; k++) begin
      if (read_index == 3'(k)) begin
        read_data = buffer_data[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // The checks start one clock after the domain was first in reset at a
  // clock edge. The state before that is arbitrary (unknown, or random in a
  // two-state simulator), and $past reaches back one clock.
  bit reset_held;
  bit reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_held <= 1'b1;
    end
    reset_seen <= reset_held;
  end

  // read_second marks the second clk cycle of the capture level alone
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_second |-> $past(read_capture) && !$past(read_second) && read_capture);

  // Clock gates
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_valid |-> $past(data_enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_valid && !bist_hold |=> bypass_word == $past(write_word));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_valid && write_row == 3'd5 |=> write_pointer == $past(write_pointer) + 9'd1);

`endif

endmodule
