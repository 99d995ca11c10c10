// ============================================================================
// mbist_tb.sv
// Memory test of every bank and trace buffer
// ============================================================================

`timescale 1ns / 1ps

module mbist_tb;

  `include "check_harness.svh"
  `include "memory_macros.svh"

  localparam int TRACE_BUFFERS = 6;
  localparam int END_ENTRIES [2] = '{0, 511};
  localparam logic [15:0] MARKER = 16'hA5C3;

  // ------------------------------------------------------------------ faults
  // +stuck_bank=L and +stuck_trace=B hold one stored bit of that macro after
  // every write, as a stuck cell would. +stuck_read_b=B holds a bit of that
  // trace buffer's port B read data, which only the port B pass reads.
  // +lost_bank_commands=L and +lost_trace_commands=B keep every test command
  // from that macro, so its compare never runs and its pass bit says
  // nothing.

  localparam int BANK_FAULT_WORD = 17;
  localparam int BANK_FAULT_BIT = 5;
  localparam int TRACE_FAULT_WORD = 300;
  localparam int TRACE_FAULT_BIT = 27;

  int lanes = 0;
  int stuck_bank = -1;
  int stuck_trace = -1;
  int stuck_read_b = -1;
  int lost_bank_commands = -1;
  int lost_trace_commands = -1;

  always @(negedge clk) begin
    if (stuck_bank >= 0) begin
      stick_bank_bit(stuck_bank, BANK_FAULT_WORD, BANK_FAULT_BIT, 1'b1);
    end
    if (stuck_trace >= 0) begin
      stick_trace_bit(stuck_trace, TRACE_FAULT_WORD, TRACE_FAULT_BIT, 1'b0);
    end
  end

  // ------------------------------------------------------------------ run

  logic [31:0] status;
  int columns;
  int polls;
  int busy_polls;
  string failed;

  function automatic logic [15:0] marker_address(int lane);
    return 16'(lane * 'h100 + columns * 24 - 1);
  endfunction

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("stuck_bank=%d", stuck_bank));
    void'($value$plusargs("stuck_trace=%d", stuck_trace));
    void'($value$plusargs("stuck_read_b=%d", stuck_read_b));
    void'($value$plusargs("lost_bank_commands=%d", lost_bank_commands));
    void'($value$plusargs("lost_trace_commands=%d", lost_trace_commands));
    if (stuck_read_b >= 0) begin
      hold_trace_read_b(stuck_read_b);
    end
    if (lost_bank_commands >= 0) begin
      lose_bank_commands(lost_bank_commands);
    end
    if (lost_trace_commands >= 0) begin
      lose_trace_commands(lost_trace_commands);
    end
    if (lanes != BANK_MACROS || TRACE_MACROS != TRACE_BUFFERS) begin
      miss($sformatf("the netlist holds %0d banks and %0d trace buffers, expected %0d and %0d", BANK_MACROS,
                     TRACE_MACROS, lanes, TRACE_BUFFERS));
    end
    columns = (24 + lanes - 1) / (lanes > 0 ? lanes : 1);
    clk_wait(3);
    reset_tile();
    power_up();

    // Each bank's last matrix word holds a marker, which the test must clear
    for (int lane = 0; lane < BANK_MACROS; lane++) begin
      config_write(marker_address(lane), MARKER);
      config_expect($sformatf("bank %0d marker before the test", lane), marker_address(lane), MARKER);
    end

    write_expect_okay(ADDRESS_MBIST_CONTROL, 32'b11);
    polls = 0;
    busy_polls = 0;
    do begin
      aclk_wait(100);
      read_register(ADDRESS_MBIST_STATUS, status);
      polls++;
      busy_polls += status[0] === 1'b1;
    end while (status[1] !== 1'b1 && polls < 2000);

    $display("MBIST_STATUS %h after %0d polls (%0d busy): done %b refused %b bank_pass %b trace_pass %b", status,
             polls, busy_polls, status[1], status[2], status[15:8], status[21:16]);
    if (status[1] !== 1'b1 || busy_polls == 0) begin
      miss("the memory test did not run to its end");
    end
    if (status[2] !== 1'b0) begin
      miss("the memory test was refused");
    end

    // ---------------------------------------------------------------- results
    failed = "";
    for (int lane = 0; lane < BANK_MACROS; lane++) begin
      $display("bank %0d %s %s", lane, bank_macro[lane], status[8 + lane] === 1'b1 ? "PASS" : "FAIL");
      if (status[8 + lane] !== 1'b1) begin
        failed = {failed, failed == "" ? "" : ", ", $sformatf("bank %0d (%s)", lane, bank_macro[lane])};
      end
    end
    for (int buffer = 0; buffer < TRACE_MACROS; buffer++) begin
      $display("trace buffer %0d %s %s", buffer, trace_macro[buffer], status[16 + buffer] === 1'b1 ? "PASS" : "FAIL");
      if (status[16 + buffer] !== 1'b1) begin
        failed = {failed, failed == "" ? "" : ", ", $sformatf("trace buffer %0d (%s)", buffer, trace_macro[buffer])};
      end
    end
    if (failed != "") begin
      miss($sformatf("macros not passed: %s", failed));
    end

    // ---------------------------------------------------------------- words left at 0
    // A macro that the test never wrote would keep its marker or its
    // unknown start contents.
    for (int lane = 0; lane < BANK_MACROS; lane++) begin
      config_expect($sformatf("bank %0d (%s) marker word after the test", lane, bank_macro[lane]),
                    marker_address(lane), 16'h0000);
    end
    for (int buffer = 0; buffer < TRACE_MACROS; buffer++) begin
      foreach (END_ENTRIES[index]) begin
        expect_register($sformatf("trace buffer %0d (%s) entry %0d after the test", buffer, trace_macro[buffer],
                                  END_ENTRIES[index]),
                        ADDRESS_TRACE + 16'(buffer * 'h800 + END_ENTRIES[index] * 4), 32'h0000_0000);
      end
    end

    finish_bench($test$plusargs("stuck_") || $test$plusargs("lost_") ? "mbist with a planted fault" : "mbist");
  end

endmodule
