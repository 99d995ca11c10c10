// ============================================================================
// mbist_element_proof.sv
// Memory test with and without the element mutant
// ============================================================================

// One copy of the memory test: controller, trace buffers and one bank
// wrapper, connected as in the tile. The bank runs on clk, because the
// solver clock gate would stop both copies' banks alike.
module memory_test_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        solver_rst_n,

  // Controller inputs
  input  logic [1:0]  start_request,
  input  logic        solver_clk_en,
  input  logic        solver_rst,
  input  logic        iso_en,
  input  logic        solver_run,
  input  logic        solver_idle,
  input  logic        config_busy,
  input  logic [3:0]  bank_pass_in,
  input  logic [5:0]  trace_fail,

  // Functional side of the trace buffers
  input  logic        trace_enable,
  input  logic        probe_valid,
  input  logic [2:0]  probe_row,
  input  logic [23:0] probe_data,
  input  logic [7:0]  probe_stamp,
  input  logic        read_enable,
  input  logic [2:0]  read_index,
  input  logic [8:0]  read_address,
  input  logic        read_capture,

  // Functional side of the bank
  input  logic        bank_access,
  input  logic        bank_read_pending,
  input  logic        bank_write,
  input  logic [7:0]  bank_address,
  input  logic [15:0] bank_write_data,

  // Controller outputs
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        bank_busy,
  output logic        trace_hold,
  output logic [3:0]  bank_pass,
  output logic [5:0]  trace_pass,
  output logic        bank_en,
  output logic        bank_cmd_valid,
  output logic        bank_cmd_write,
  output logic [7:0]  bank_cmd_addr,
  output logic        bank_cmd_data,
  output logic        bank_clear,
  output logic        trace_en,
  output logic        trace_cmd_valid,
  output logic        cmd_write,
  output logic [8:0]  cmd_addr,
  output logic        cmd_data,
  output logic        cmd_port,
  output logic        bist_clear
);

  logic [8:0]  write_pointer;
  logic [31:0] trace_read_data;
  logic [5:0]  bist_fail;
  logic [15:0] bank_read_data;
  logic        bank_bist_pass;

  mbist_ctrl #(
    .LANES (4)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start_request   (start_request),
    .solver_clk_en   (solver_clk_en),
    .solver_rst      (solver_rst),
    .iso_en          (iso_en),
    .solver_rst_n    (solver_rst_n),
    .solver_run      (solver_run),
    .solver_idle     (solver_idle),
    .config_busy     (config_busy),
    .busy            (busy),
    .done            (done),
    .refused         (refused),
    .bank_busy       (bank_busy),
    .trace_hold      (trace_hold),
    .bank_pass_in    (bank_pass_in),
    .trace_fail      (trace_fail),
    .bank_pass       (bank_pass),
    .trace_pass      (trace_pass),
    .bank_en         (bank_en),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_write  (bank_cmd_write),
    .bank_cmd_addr   (bank_cmd_addr),
    .bank_cmd_data   (bank_cmd_data),
    .bank_clear      (bank_clear),
    .trace_en        (trace_en),
    .trace_cmd_valid (trace_cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_port        (cmd_port),
    .bist_clear      (bist_clear)
  );

  trace_buffers u_trace (
    .clk            (clk),
    .aclk           (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .trace_enable   (trace_enable),
    .probe_valid    (probe_valid),
    .probe_row      (probe_row),
    .probe_data     (probe_data),
    .probe_stamp    (probe_stamp),
    .write_pointer  (write_pointer),
    .read_enable    (read_enable),
    .read_index     (read_index),
    .read_address   (read_address),
    .read_capture   (read_capture),
    .read_data      (trace_read_data),
    .bist_hold      (trace_hold),
    .bist_en        (trace_en),
    .bist_cmd_valid (trace_cmd_valid),
    .bist_cmd_write (cmd_write),
    .bist_cmd_addr  (cmd_addr),
    .bist_cmd_data  (cmd_data),
    .bist_cmd_port  (cmd_port),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  sram_bank u_bank (
    .clk          (clk),
    .rst_n        (solver_rst_n),
    .test_mode    (test_mode),
    .access       (bank_access),
    .read_pending (bank_read_pending),
    .write        (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data),
    .bist_enable  (bank_en),
    .bist_valid   (bank_cmd_valid),
    .bist_write   (bank_cmd_write),
    .bist_address (bank_cmd_addr),
    .bist_data    (bank_cmd_data),
    .bist_clear   (bank_clear),
    .bist_pass    (bank_bist_pass)
  );

endmodule

// The mutant copy gets its change from the proof script. Both copies share
// every input, and the macros' read data is free in each. The assertions
// hold the controllers' outputs equal, the command fields equal while they
// are valid, and in every wrapper the macro accesses and the terms of each
// compare equal. A macro changes its words and output only on an access,
// so equal accesses give equal read data, and with it equal results.
module mbist_element_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        solver_rst_n,
  input logic [1:0]  start_request,
  input logic        solver_clk_en,
  input logic        solver_rst,
  input logic        iso_en,
  input logic        solver_run,
  input logic        solver_idle,
  input logic        config_busy,
  input logic [3:0]  bank_pass_in,
  input logic [5:0]  trace_fail,
  input logic        trace_enable,
  input logic        probe_valid,
  input logic [2:0]  probe_row,
  input logic [23:0] probe_data,
  input logic [7:0]  probe_stamp,
  input logic        read_enable,
  input logic [2:0]  read_index,
  input logic [8:0]  read_address,
  input logic        read_capture,
  input logic        bank_access,
  input logic        bank_read_pending,
  input logic        bank_write,
  input logic [7:0]  bank_address,
  input logic [15:0] bank_write_data
);

  localparam int OUTPUTS = 53;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;
  logic [1:0]         gold_trace_command;
  logic [1:0]         mutant_trace_command;
  logic [1:0]         gold_bank_command;
  logic [1:0]         mutant_bank_command;

  memory_test_copy u_gold (
    .clk, .rst_n, .test_mode, .solver_rst_n,
    .start_request, .solver_clk_en, .solver_rst, .iso_en, .solver_run, .solver_idle, .config_busy,
    .bank_pass_in, .trace_fail,
    .trace_enable, .probe_valid, .probe_row, .probe_data, .probe_stamp,
    .read_enable, .read_index, .read_address, .read_capture,
    .bank_access, .bank_read_pending, .bank_write, .bank_address, .bank_write_data,
    .busy            (gold_outputs[0]),
    .done            (gold_outputs[1]),
    .refused         (gold_outputs[2]),
    .bank_busy       (gold_outputs[3]),
    .trace_hold      (gold_outputs[4]),
    .bank_pass       (gold_outputs[8:5]),
    .trace_pass      (gold_outputs[14:9]),
    .bank_en         (gold_outputs[15]),
    .bank_cmd_valid  (gold_outputs[16]),
    .bank_cmd_write  (gold_bank_command[0]),
    .bank_cmd_addr   (gold_outputs[24:17]),
    .bank_cmd_data   (gold_bank_command[1]),
    .bank_clear      (gold_outputs[25]),
    .trace_en        (gold_outputs[26]),
    .trace_cmd_valid (gold_outputs[27]),
    .cmd_write       (gold_trace_command[0]),
    .cmd_addr        (gold_outputs[36:28]),
    .cmd_data        (gold_trace_command[1]),
    .cmd_port        (gold_outputs[37]),
    .bist_clear      (gold_outputs[38])
  );

  memory_test_copy u_mutant (
    .clk, .rst_n, .test_mode, .solver_rst_n,
    .start_request, .solver_clk_en, .solver_rst, .iso_en, .solver_run, .solver_idle, .config_busy,
    .bank_pass_in, .trace_fail,
    .trace_enable, .probe_valid, .probe_row, .probe_data, .probe_stamp,
    .read_enable, .read_index, .read_address, .read_capture,
    .bank_access, .bank_read_pending, .bank_write, .bank_address, .bank_write_data,
    .busy            (mutant_outputs[0]),
    .done            (mutant_outputs[1]),
    .refused         (mutant_outputs[2]),
    .bank_busy       (mutant_outputs[3]),
    .trace_hold      (mutant_outputs[4]),
    .bank_pass       (mutant_outputs[8:5]),
    .trace_pass      (mutant_outputs[14:9]),
    .bank_en         (mutant_outputs[15]),
    .bank_cmd_valid  (mutant_outputs[16]),
    .bank_cmd_write  (mutant_bank_command[0]),
    .bank_cmd_addr   (mutant_outputs[24:17]),
    .bank_cmd_data   (mutant_bank_command[1]),
    .bank_clear      (mutant_outputs[25]),
    .trace_en        (mutant_outputs[26]),
    .trace_cmd_valid (mutant_outputs[27]),
    .cmd_write       (mutant_trace_command[0]),
    .cmd_addr        (mutant_outputs[36:28]),
    .cmd_data        (mutant_trace_command[1]),
    .cmd_port        (mutant_outputs[37]),
    .bist_clear      (mutant_outputs[38])
  );

  assign gold_outputs[OUTPUTS-1:39]   = '0;
  assign mutant_outputs[OUTPUTS-1:39] = '0;

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n && !solver_rst_n);

  // Reached under the same assumption: the copies' element registers
  // differ, and a test command is issued
  always @* begin
    cover (u_gold.u_mbist.element != u_mutant.u_mbist.element);
    cover (gold_outputs[27] || gold_outputs[16]);
  end

  // Controller
  always @* begin
    assert (gold_outputs == mutant_outputs);
    if (gold_outputs[27])
      assert (gold_trace_command == mutant_trace_command);
    if (gold_outputs[16])
      assert (gold_bank_command == mutant_bank_command);
  end

  // Trace wrappers: macro pins at every access, and the terms of each compare
  for (genvar k = 0; k < 6; k++) begin : g_buffer
    always @* begin
      assert (u_gold.u_trace.g_buffer[k].u_buffer.access_a == u_mutant.u_trace.g_buffer[k].u_buffer.access_a);
      assert (u_gold.u_trace.g_buffer[k].u_buffer.access_b == u_mutant.u_trace.g_buffer[k].u_buffer.access_b);
      if (u_gold.u_trace.g_buffer[k].u_buffer.access_a || u_gold.u_trace.g_buffer[k].u_buffer.access_b)
        assert ({u_gold.u_trace.g_buffer[k].u_buffer.bist_cmd_write, u_gold.u_trace.g_buffer[k].u_buffer.bist_cmd_addr,
                 u_gold.u_trace.g_buffer[k].u_buffer.pattern}
             == {u_mutant.u_trace.g_buffer[k].u_buffer.bist_cmd_write, u_mutant.u_trace.g_buffer[k].u_buffer.bist_cmd_addr,
                 u_mutant.u_trace.g_buffer[k].u_buffer.pattern});
      assert ({u_gold.u_trace.g_buffer[k].u_buffer.write_enable, u_gold.u_trace.g_buffer[k].u_buffer.read_enable}
           == {u_mutant.u_trace.g_buffer[k].u_buffer.write_enable, u_mutant.u_trace.g_buffer[k].u_buffer.read_enable});
      if (u_gold.u_trace.g_buffer[k].u_buffer.write_enable)
        assert ({u_gold.u_trace.g_buffer[k].u_buffer.write_address, u_gold.u_trace.g_buffer[k].u_buffer.write_data}
             == {u_mutant.u_trace.g_buffer[k].u_buffer.write_address, u_mutant.u_trace.g_buffer[k].u_buffer.write_data});
      if (u_gold.u_trace.g_buffer[k].u_buffer.read_enable)
        assert (u_gold.u_trace.g_buffer[k].u_buffer.read_address == u_mutant.u_trace.g_buffer[k].u_buffer.read_address);
      assert ({u_gold.u_trace.g_buffer[k].u_buffer.check_loaded, u_gold.u_trace.g_buffer[k].u_buffer.capture_enable}
           == {u_mutant.u_trace.g_buffer[k].u_buffer.check_loaded, u_mutant.u_trace.g_buffer[k].u_buffer.capture_enable});
      if (u_gold.u_trace.g_buffer[k].u_buffer.check_loaded)
        assert (u_gold.u_trace.g_buffer[k].u_buffer.expect_loaded == u_mutant.u_trace.g_buffer[k].u_buffer.expect_loaded);
      if (u_gold.u_trace.g_buffer[k].u_buffer.capture_enable)
        assert ({u_gold.u_trace.g_buffer[k].u_buffer.collision_seen, u_gold.u_trace.g_buffer[k].u_buffer.select_a,
                 u_gold.u_trace.g_buffer[k].u_buffer.bypass_data}
             == {u_mutant.u_trace.g_buffer[k].u_buffer.collision_seen, u_mutant.u_trace.g_buffer[k].u_buffer.select_a,
                 u_mutant.u_trace.g_buffer[k].u_buffer.bypass_data});
    end
  end

  // Bank wrapper: the same
  always @* begin
    assert ({u_gold.u_bank.enable_2, u_gold.u_bank.valid_2, u_gold.u_bank.access_enable}
         == {u_mutant.u_bank.enable_2, u_mutant.u_bank.valid_2, u_mutant.u_bank.access_enable});
    if (u_gold.u_bank.valid_2)
      assert ({u_gold.u_bank.write_2, u_gold.u_bank.address_2, u_gold.u_bank.data_2}
           == {u_mutant.u_bank.write_2, u_mutant.u_bank.address_2, u_mutant.u_bank.data_2});
    assert ({u_gold.u_bank.check_2, u_gold.u_bank.coefficient_enable}
         == {u_mutant.u_bank.check_2, u_mutant.u_bank.coefficient_enable});
    if (u_gold.u_bank.check_2)
      assert (u_gold.u_bank.expect_2 == u_mutant.u_bank.expect_2);
  end

endmodule
