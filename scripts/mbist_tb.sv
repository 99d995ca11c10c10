// ============================================================================
// mbist_tb.sv
// Memory test of all twelve macros over the register port
// ============================================================================

`timescale 1ns / 1ps

module mbist_tb;

  `include "check_harness.svh"
  `include "memory_fault.svh"

  int lanes = 6;
  localparam int FAULT_WORD = 17;
  localparam int FAULT_BIT = 5;

  // With +fault, one stored bit of lane 2's bank is held at 1 after every
  // write, as a cell stuck at 1 would be.
  bit inject_fault;
  always @(negedge clk) begin
    if (inject_fault) begin
      `FAULT_MEMORY[FAULT_WORD][FAULT_BIT] = 1'b1;
    end
  end

  logic [31:0] status;
  int polls;

  initial begin
    inject_fault = $test$plusargs("fault");
    void'($value$plusargs("lanes=%d", lanes));
    clk_wait(3);
    reset_tile();
    power_up();

    write_expect_okay(ADDRESS_MBIST_CONTROL, 32'b11);
    polls = 0;
    do begin
      aclk_wait(100);
      read_register(ADDRESS_MBIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 2000);

    $display("MBIST_STATUS %h after %0d polls: done %b refused %b bank_pass %b trace_pass %b", status, polls,
             status[1], status[2], status[15:8], status[21:16]);
    if (status[1] !== 1'b1) begin
      miss("the memory test did not finish");
    end
    if (status[2] !== 1'b0) begin
      miss("the memory test was refused");
    end
    for (int lane = 0; lane < lanes; lane++) begin
      $display("bank %0d %s", lane, status[8 + lane] === 1'b1 ? "PASS" : "FAIL");
      if (status[8 + lane] !== 1'b1) begin
        miss($sformatf("bank %0d did not pass", lane));
      end
    end
    for (int buffer = 0; buffer < 6; buffer++) begin
      $display("trace buffer %0d %s", buffer, status[16 + buffer] === 1'b1 ? "PASS" : "FAIL");
      if (status[16 + buffer] !== 1'b1) begin
        miss($sformatf("trace buffer %0d did not pass", buffer));
      end
    end
    finish_bench(inject_fault ? "mbist with a stuck bit" : "mbist");
  end

endmodule
